#!/usr/bin/env python3
"""Longest wait of a host command under line-rate traffic, by exhaustive search.

A stream command waits while a record FIFO or a frame-end FIFO holds an entry from an
earlier cycle. Each arbiter pops one entry a cycle, so a pipeline holds
max(0, held + arrivals - 1) entries after a cycle, whatever the round robin does, and only
the number of arrivals in each cycle matters. The search starts from every cycle in which
nothing is held, with each port idle or in the middle of a frame with its frame end due,
and follows every legal choice of the four ports for as long as something stays held.

A port's state is (in a frame, record still to come, beats so far, credit): the credit is
how far the line-rate schedule of its next frame start lies ahead, in units of 1/UNITS of a
cycle. Every frame takes the wire time of a 64-byte frame, which is also what a shorter one
is counted at. A frame with tvalid gaps can place its record and frame end anywhere a longer
one can, and its next frame may start sooner, so the shortest frame in beats is the only
length that matters. It is one beat unless --min-beats says otherwise, and a one-beat frame
makes its record and frame end in the cycle of that beat.
"""

import argparse
import itertools
import math
import sys

UNITS = 1000


def port_moves(state, frame_units, phase_units, last_beat_age):
    """Every (record, frame end, next state) that a port can make in one cycle."""
    in_frame, record_due, age, credit = state
    later = max(credit - UNITS, 0)
    moves = []
    if in_frame:
        for record in ([0, 1] if record_due else [0]):
            still_due = record_due and not record
            moves.append((record, 0, (1, still_due, min(age + 1, last_beat_age), later)))
            if age >= last_beat_age and not still_due:
                moves.append((record, 1, (0, 0, 0, later)))
    else:
        moves.append((0, 0, (0, 0, 0, later)))
        if credit <= phase_units:
            start_credit = credit + frame_units - UNITS
            for record in (0, 1):
                moves.append((record, 0, (1, 1 - record, min(1, last_beat_age), start_credit)))
            if last_beat_age == 0:
                moves.append((1, 1, (0, 0, 0, start_credit)))
    return moves


def longest_wait(frame_bytes, bytes_per_cycle, phase_cycles, min_beats, limit):
    frame_units = math.ceil(UNITS * frame_bytes / bytes_per_cycle)
    phase_units = round(UNITS * phase_cycles)
    last_beat_age = min_beats - 1
    starts = [(1, 1, last_beat_age, 0), (1, 0, last_beat_age, 0), (0, 0, 0, 0)]
    states = {(0, 0, ports) for ports in itertools.combinations_with_replacement(starts, 4)}
    moves = {}
    cycles = 0
    while states and cycles < limit:
        following = set()
        for records_held, ends_held, ports in states:
            choices = [moves.setdefault(port, port_moves(port, frame_units, phase_units, last_beat_age))
                       for port in ports]
            for choice in itertools.product(*choices):
                records = max(0, records_held + sum(move[0] for move in choice) - 1)
                ends = max(0, ends_held + sum(move[1] for move in choice) - 1)
                if records or ends:
                    following.add((records, ends, tuple(sorted(move[2] for move in choice))))
        states = following
        if states:
            cycles += 1
    return cycles, bool(states)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--phase-cycles", type=float, default=2.0,
                        help="how far ahead of the line-rate schedule a frame may start")
    parser.add_argument("--ppm", type=float, default=100.0, help="sender clock above 10 Gb/s")
    parser.add_argument("--min-beats", type=int, choices=range(1, 5), default=1,
                        help="shortest frame in beats (4 is a 64-byte frame)")
    parser.add_argument("--limit", type=int, default=200)
    parser.add_argument("--expect", type=int, help="fail unless the longest wait is this")
    args = parser.parse_args()

    bytes_per_cycle = 9.71e-9 * 10e9 * (1 + args.ppm * 1e-6) / 8
    # 64 bytes, preamble and gap
    cycles, unbounded = longest_wait(84, bytes_per_cycle, args.phase_cycles, args.min_beats, args.limit)
    if unbounded:
        print(f"entries still held after {args.limit} cycles: no bound found")
        return 1
    beats = "one beat" if args.min_beats == 1 else f"{args.min_beats} beats"
    print(f"phase {args.phase_cycles} cycles, {args.ppm:g} ppm, frames of {beats} and up: entries held for at most "
          f"{cycles} cycles in a row, so a command enters at most {cycles + 1} cycles after it is taken")
    if args.expect is not None and cycles != args.expect:
        print(f"expected {args.expect}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
