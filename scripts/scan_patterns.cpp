// Stuck-at fault grading of a full-scan netlist with random patterns
#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <functional>
#include <map>
#include <numeric>
#include <sstream>
#include <stdexcept>
#include <string>
#include <thread>
#include <unordered_map>
#include <utility>
#include <vector>

namespace {

struct Failure : std::runtime_error {
  using std::runtime_error::runtime_error;
};

[[noreturn]] void fail(const std::string& message) { throw Failure(message); }

std::string read_file(const std::string& path) {
  std::ifstream stream(path, std::ios::binary);
  if (!stream) fail("cannot read " + path);
  std::ostringstream text;
  text << stream.rdbuf();
  return text.str();
}

double seconds_since(std::chrono::steady_clock::time_point start) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

// Three-valued words, one pattern a lane: a lane is 1 in `one`, 0 in `zero` and unknown in neither.
struct Word {
  uint64_t one = 0;
  uint64_t zero = 0;
};

constexpr uint64_t all_lanes = ~uint64_t{0};
constexpr uint8_t unknown_value = 2;

inline bool same(Word a, Word b) { return a.one == b.one && a.zero == b.zero; }
inline uint64_t known_difference(Word good, Word faulty) { return (good.one & faulty.zero) | (good.zero & faulty.one); }
inline Word constant_word(uint8_t value) {
  if (value == 0) return {0, all_lanes};
  if (value == 1) return {all_lanes, 0};
  return {0, 0};
}

// programs

enum class Op : uint8_t { load, zero, one, unknown, invert, both, either, exclusive };

struct Instruction {
  Op op;
  uint8_t slot;
};

constexpr int max_program_inputs = 8;

struct Program {
  std::vector<Instruction> code;
  int inputs = 0;
  std::vector<uint8_t> binary;   // result for every 0/1 input combination
  std::vector<uint8_t> ternary;  // exact result for every 0/1/X combination, base 3
  std::vector<int> power3;

  uint8_t scalar(const uint8_t* values) const {
    uint8_t stack[64];
    int top = 0;
    for (const Instruction& step : code) {
      switch (step.op) {
        case Op::load: stack[top++] = values[step.slot]; break;
        case Op::zero: stack[top++] = 0; break;
        case Op::one: stack[top++] = 1; break;
        case Op::unknown: stack[top++] = unknown_value; break;
        case Op::invert: stack[top - 1] = stack[top - 1] == unknown_value ? unknown_value : 1 - stack[top - 1]; break;
        default: {
          uint8_t right = stack[--top];
          uint8_t left = stack[top - 1];
          uint8_t result;
          if (step.op == Op::both) {
            result = (left == 0 || right == 0) ? 0 : (left == 1 && right == 1) ? 1 : unknown_value;
          } else if (step.op == Op::either) {
            result = (left == 1 || right == 1) ? 1 : (left == 0 && right == 0) ? 0 : unknown_value;
          } else {
            result = (left == unknown_value || right == unknown_value) ? unknown_value : left ^ right;
          }
          stack[top - 1] = result;
        }
      }
    }
    return stack[0];
  }

  void tabulate() {
    if (inputs > max_program_inputs) fail("a cell function with more than 8 inputs is not supported");
    binary.assign(size_t{1} << inputs, 0);
    uint8_t values[max_program_inputs];
    for (size_t combination = 0; combination < binary.size(); ++combination) {
      for (int slot = 0; slot < inputs; ++slot) values[slot] = (combination >> slot) & 1;
      binary[combination] = scalar(values);
    }
    power3.assign(inputs + 1, 1);
    for (int slot = 1; slot <= inputs; ++slot) power3[slot] = power3[slot - 1] * 3;
    ternary.assign(power3[inputs], 0);
    for (int index = 0; index < power3[inputs]; ++index) {
      uint8_t seen = 0;
      for (size_t combination = 0; combination < binary.size(); ++combination) {
        bool fits = true;
        for (int slot = 0; slot < inputs && fits; ++slot) {
          int digit = (index / power3[slot]) % 3;
          fits = digit == unknown_value || digit == static_cast<int>((combination >> slot) & 1);
        }
        if (fits) seen |= binary[combination] == unknown_value ? 3 : (1 << binary[combination]);
      }
      ternary[index] = seen == 1 ? 0 : seen == 2 ? 1 : unknown_value;
    }
  }

  uint8_t exact(const uint8_t* values) const {
    int index = 0;
    for (int slot = 0; slot < inputs; ++slot) index += values[slot] * power3[slot];
    return ternary[index];
  }

  // The operators are exact for known lanes. A lane with an unknown input is done again from the
  // table, because the operators lose a value that every completion agrees on (a mux with equal data).
  Word evaluate(const Word* in) const {
    uint64_t unknown_lanes = 0;
    for (int slot = 0; slot < inputs; ++slot) unknown_lanes |= ~(in[slot].one | in[slot].zero);
    Word stack[64];
    int top = 0;
    for (const Instruction& step : code) {
      switch (step.op) {
        case Op::load: stack[top++] = in[step.slot]; break;
        case Op::zero: stack[top++] = {0, all_lanes}; break;
        case Op::one: stack[top++] = {all_lanes, 0}; break;
        case Op::unknown: stack[top++] = {0, 0}; break;
        case Op::invert: std::swap(stack[top - 1].one, stack[top - 1].zero); break;
        case Op::both: {
          Word right = stack[--top];
          Word& left = stack[top - 1];
          left = {left.one & right.one, left.zero | right.zero};
          break;
        }
        case Op::either: {
          Word right = stack[--top];
          Word& left = stack[top - 1];
          left = {left.one | right.one, left.zero & right.zero};
          break;
        }
        case Op::exclusive: {
          Word right = stack[--top];
          Word& left = stack[top - 1];
          left = {(left.one & right.zero) | (left.zero & right.one), (left.one & right.one) | (left.zero & right.zero)};
          break;
        }
      }
    }
    Word result = stack[0];
    if (unknown_lanes == 0) return result;

    uint64_t can_one = 0;
    uint64_t can_zero = 0;
    for (size_t combination = 0; combination < binary.size(); ++combination) {
      uint64_t lanes = unknown_lanes;
      for (int slot = 0; slot < inputs && lanes; ++slot) {
        lanes &= ((combination >> slot) & 1) ? ~in[slot].zero : ~in[slot].one;
      }
      if (!lanes) continue;
      if (binary[combination] != 0) can_one |= lanes;
      if (binary[combination] != 1) can_zero |= lanes;
    }
    result.one = (result.one & ~unknown_lanes) | (can_one & ~can_zero);
    result.zero = (result.zero & ~unknown_lanes) | (can_zero & ~can_one);
    return result;
  }
};

// Liberty function syntax: ! and ' invert, ^ is exclusive or, * & and a space are and, + | are or.
class ExpressionCompiler {
 public:
  using Resolver = std::function<int(const std::string&)>;

  ExpressionCompiler(const std::string& text, Resolver resolve) : text_(text), resolve_(std::move(resolve)) {}

  std::vector<Instruction> compile() {
    expression();
    if (peek() != 0) error("unexpected '" + std::string(1, peek()) + "'");
    return std::move(code_);
  }

 private:
  static bool name_character(char c) {
    return std::isalnum(static_cast<unsigned char>(c)) || c == '_' || c == '[' || c == ']' || c == '.' || c == '$';
  }

  char peek() {
    while (at_ < text_.size() && std::isspace(static_cast<unsigned char>(text_[at_]))) ++at_;
    return at_ < text_.size() ? text_[at_] : 0;
  }

  [[noreturn]] void error(const std::string& what) { fail("function \"" + text_ + "\": " + what); }

  void emit(Op op, int slot = 0) { code_.push_back({op, static_cast<uint8_t>(slot)}); }

  void expression() {
    product();
    while (peek() == '+' || peek() == '|') {
      ++at_;
      product();
      emit(Op::either);
    }
  }

  void product() {
    exclusive();
    for (;;) {
      char c = peek();
      if (c == '*' || c == '&') {
        ++at_;
      } else if (!(c == '(' || c == '!' || name_character(c))) {
        break;
      }
      exclusive();
      emit(Op::both);
    }
  }

  void exclusive() {
    unary();
    while (peek() == '^') {
      ++at_;
      unary();
      emit(Op::exclusive);
    }
  }

  void unary() {
    if (peek() == '!') {
      ++at_;
      unary();
      emit(Op::invert);
      return;
    }
    primary();
    while (peek() == '\'') {
      ++at_;
      emit(Op::invert);
    }
  }

  void primary() {
    char c = peek();
    if (c == '(') {
      ++at_;
      expression();
      if (peek() != ')') error("missing )");
      ++at_;
      return;
    }
    if (!name_character(c)) error(c ? "unexpected '" + std::string(1, c) + "'" : "ends early");
    std::string name;
    while (at_ < text_.size() && name_character(text_[at_])) name += text_[at_++];
    if (name == "0") {
      emit(Op::zero);
    } else if (name == "1") {
      emit(Op::one);
    } else if (name == "$unknown") {
      emit(Op::unknown);
    } else {
      int slot = resolve_(name);
      if (slot < 0) error("unknown pin " + name);
      emit(Op::load, slot);
    }
  }

  const std::string& text_;
  Resolver resolve_;
  size_t at_ = 0;
  std::vector<Instruction> code_;
};

// Liberty

struct LibertyGroup {
  std::string kind;
  std::vector<std::string> names;
  std::vector<std::pair<std::string, std::string>> attributes;
  std::vector<LibertyGroup> groups;

  const std::string* attribute(const std::string& key) const {
    for (const auto& [name, value] : attributes) {
      if (name == key) return &value;
    }
    return nullptr;
  }
};

struct Token {
  char kind;  // 'w' word or name, 's' string, 'n' number, a punctuation character, or 0 at the end
  std::string text;
  int line;
  int end_line = 0;
};

class LibertyReader {
 public:
  explicit LibertyReader(const std::string& path) : path_(path), text_(read_file(path)) {}

  LibertyGroup read() {
    LibertyGroup root;
    body(root, true);
    return root;
  }

 private:
  [[noreturn]] void error(int line, const std::string& what) { fail(path_ + ":" + std::to_string(line) + ": " + what); }

  void skip() {
    while (at_ < text_.size()) {
      char c = text_[at_];
      if (c == '\n') {
        ++line_;
        ++at_;
      } else if (std::isspace(static_cast<unsigned char>(c))) {
        ++at_;
      } else if (c == '\\' && at_ + 1 < text_.size() && (text_[at_ + 1] == '\n' || text_[at_ + 1] == '\r')) {
        ++at_;
      } else if (text_.compare(at_, 2, "/*") == 0) {
        size_t end = text_.find("*/", at_ + 2);
        if (end == std::string::npos) error(line_, "unterminated comment");
        line_ += std::count(text_.begin() + at_, text_.begin() + end, '\n');
        at_ = end + 2;
      } else if (text_.compare(at_, 2, "//") == 0) {
        while (at_ < text_.size() && text_[at_] != '\n') ++at_;
      } else {
        break;
      }
    }
  }

  Token scan() {
    skip();
    if (at_ >= text_.size()) return {0, "", line_};
    char c = text_[at_];
    if (std::strchr("{}();:,", c)) {
      ++at_;
      return {c, std::string(1, c), line_, line_};
    }
    int line = line_;
    std::string value;
    if (c == '"') {
      ++at_;
      while (at_ < text_.size() && text_[at_] != '"') {
        if (text_[at_] == '\\' && at_ + 1 < text_.size() && (text_[at_ + 1] == '\n' || text_[at_ + 1] == '\r')) {
          ++at_;
          continue;
        }
        if (text_[at_] == '\n') ++line_;
        value += text_[at_++];
      }
      if (at_ >= text_.size()) error(line, "unterminated string");
      ++at_;
      return {'s', value, line, line_};
    }
    while (at_ < text_.size() && !std::isspace(static_cast<unsigned char>(text_[at_])) &&
           !std::strchr("{}();:,\"", text_[at_]) && text_.compare(at_, 2, "/*") != 0) {
      value += text_[at_++];
    }
    return {'w', value, line, line};
  }

  Token next() {
    if (has_peeked_) {
      has_peeked_ = false;
      return peeked_;
    }
    return scan();
  }

  const Token& peek() {
    if (!has_peeked_) {
      peeked_ = scan();
      has_peeked_ = true;
    }
    return peeked_;
  }

  void body(LibertyGroup& group, bool top) {
    for (;;) {
      Token name = next();
      if (name.kind == 0) {
        if (top) return;
        error(name.line, "file ends inside group " + group.kind);
      }
      if (name.kind == '}') {
        if (top) error(name.line, "unbalanced }");
        return;
      }
      if (name.kind == ';') continue;
      if (name.kind != 'w' && name.kind != 's') error(name.line, "unexpected '" + name.text + "'");
      Token mark = next();
      if (mark.kind == ':') {
        // a simple attribute ends at its semicolon, or at the end of its line where that is missing
        std::string value;
        int line = mark.line;
        while ((peek().kind == 'w' || peek().kind == 's') && peek().line == line) {
          Token part = next();
          value += (value.empty() ? "" : " ") + part.text;
          line = part.end_line;
        }
        if (peek().kind == ';') next();
        group.attributes.emplace_back(name.text, value);
      } else if (mark.kind == '(') {
        std::vector<std::string> names;
        std::string current;
        bool any = false;
        for (;;) {
          Token item = next();
          if (item.kind == ')') break;
          if (item.kind == 0) error(name.line, "file ends inside " + name.text + " (");
          if (item.kind == ',') {
            names.push_back(current);
            current.clear();
          } else if (item.kind == 'w' || item.kind == 's') {
            current += (current.empty() || current.back() == ':' ? "" : " ") + item.text;
            any = true;
          } else if (item.kind == ':') {
            current += ':';  // a bit range, as in pin (A_ADDR[9:0])
          } else {
            error(item.line, "unexpected '" + item.text + "' in " + name.text + " (...)");
          }
        }
        if (any || !names.empty()) names.push_back(current);
        if (peek().kind == '{') {
          next();
          LibertyGroup child;
          child.kind = name.text;
          child.names = names;
          body(child, false);
          group.groups.push_back(std::move(child));
        } else {
          if (peek().kind == ';') next();
          std::string joined;
          for (const std::string& item : names) joined += (joined.empty() ? "" : ",") + item;
          group.attributes.emplace_back(name.text, joined);
        }
      } else {
        error(mark.line, "expected : or ( after " + name.text);
      }
    }
  }

  std::string path_;
  std::string text_;
  size_t at_ = 0;
  int line_ = 1;
  Token peeked_{0, "", 0};
  bool has_peeked_ = false;
};

enum class Direction { input, output, inout, internal };

struct Port {
  std::string name;
  Direction direction = Direction::input;
  int width = 1;
  std::string function;
  std::string signal_type;
  bool three_state = false;
};

enum class CellKind { logic, flop, latch, clock_gate, black_box, no_logic };

struct Cell {
  std::string name;
  CellKind kind = CellKind::logic;
  std::vector<Port> ports;
  std::string problem;  // why the cell can't be modelled
  // flop and latch
  std::string state;
  std::string state_inverse;
  std::string next_state;
  std::string clocked_on;
  std::string clear;
  std::string preset;
  std::string data_in;
  std::string enable;
  // clock gate
  std::vector<std::string> table_inputs;
  std::string table;

  int port_index(const std::string& port) const {
    for (size_t index = 0; index < ports.size(); ++index) {
      if (ports[index].name == port) return static_cast<int>(index);
    }
    return -1;
  }
};

Direction direction_of(const std::string& text) {
  if (text == "input") return Direction::input;
  if (text == "output") return Direction::output;
  if (text == "inout") return Direction::inout;
  return Direction::internal;
}

std::string strip(std::string text) {
  size_t first = text.find_first_not_of(" \t\r\n");
  size_t last = text.find_last_not_of(" \t\r\n");
  return first == std::string::npos ? "" : text.substr(first, last - first + 1);
}

void read_cells(const std::string& path, bool black_boxes, std::map<std::string, Cell>& cells) {
  LibertyGroup root = LibertyReader(path).read();
  for (const LibertyGroup& library : root.groups) {
    if (library.kind != "library") continue;
    std::map<std::string, int> bus_widths;
    for (const LibertyGroup& group : library.groups) {
      if (group.kind == "type" && !group.names.empty()) {
        const std::string* width = group.attribute("bit_width");
        if (width) bus_widths[group.names[0]] = std::atoi(width->c_str());
      }
    }
    for (const LibertyGroup& group : library.groups) {
      if (group.kind != "cell" || group.names.empty()) continue;
      Cell cell;
      cell.name = group.names[0];
      bool has_flop = false;
      bool has_latch = false;
      bool has_table = false;
      std::map<std::string, std::string> signal_types;
      for (const LibertyGroup& child : group.groups) {
        if (child.kind == "pin" || child.kind == "bus") {
          for (const std::string& name : child.names) {
            Port port;
            port.name = strip(name);
            const std::string* direction = child.attribute("direction");
            port.direction = direction ? direction_of(*direction) : Direction::internal;
            if (const std::string* function = child.attribute("function")) port.function = *function;
            if (const std::string* function = child.attribute("state_function")) port.function = *function;
            if (child.attribute("three_state")) port.three_state = true;
            if (child.kind == "bus") {
              const std::string* type = child.attribute("bus_type");
              if (!type || !bus_widths.count(*type)) fail(path + ": bus " + port.name + " of " + cell.name + " has no width");
              port.width = bus_widths[*type];
            }
            cell.ports.push_back(port);
          }
        } else if (child.kind == "ff") {
          has_flop = true;
          cell.state = child.names.size() > 0 ? strip(child.names[0]) : "";
          cell.state_inverse = child.names.size() > 1 ? strip(child.names[1]) : "";
          if (const std::string* value = child.attribute("next_state")) cell.next_state = *value;
          if (const std::string* value = child.attribute("clocked_on")) cell.clocked_on = *value;
          if (const std::string* value = child.attribute("clear")) cell.clear = *value;
          if (const std::string* value = child.attribute("preset")) cell.preset = *value;
        } else if (child.kind == "latch") {
          has_latch = true;
          cell.state = child.names.size() > 0 ? strip(child.names[0]) : "";
          cell.state_inverse = child.names.size() > 1 ? strip(child.names[1]) : "";
          if (const std::string* value = child.attribute("data_in")) cell.data_in = *value;
          if (const std::string* value = child.attribute("enable")) cell.enable = *value;
          if (const std::string* value = child.attribute("clear")) cell.clear = *value;
          if (const std::string* value = child.attribute("preset")) cell.preset = *value;
        } else if (child.kind == "statetable") {
          has_table = true;
          if (!child.names.empty()) {
            std::istringstream names(child.names[0]);
            std::string name;
            while (names >> name) cell.table_inputs.push_back(name);
          }
          if (const std::string* value = child.attribute("table")) cell.table = *value;
        } else if (child.kind == "test_cell") {
          for (const LibertyGroup& pin : child.groups) {
            const std::string* type = pin.attribute("signal_type");
            if (pin.kind == "pin" && type && !pin.names.empty()) signal_types[strip(pin.names[0])] = *type;
          }
        }
      }
      for (Port& port : cell.ports) {
        if (signal_types.count(port.name)) port.signal_type = signal_types[port.name];
      }

      bool has_output = false;
      for (const Port& port : cell.ports) {
        if (port.direction == Direction::output) has_output = true;
        if (port.direction == Direction::inout) cell.problem = "pin " + port.name + " is inout";
        if (port.three_state) cell.problem = "pin " + port.name + " is three-state";
      }
      if (black_boxes) {
        cell.kind = CellKind::black_box;
        cell.problem.clear();
      } else if (has_flop) {
        cell.kind = CellKind::flop;
        if (!cell.preset.empty() && !cell.clear.empty()) cell.problem = "flop with both clear and preset";
      } else if (has_latch) {
        cell.kind = CellKind::latch;
      } else if (has_table) {
        cell.kind = CellKind::clock_gate;
        if (!group.attribute("clock_gating_integrated_cell")) cell.problem = "state table outside a clock gate";
      } else if (!has_output) {
        cell.kind = CellKind::no_logic;
      } else {
        cell.kind = CellKind::logic;
        for (const Port& port : cell.ports) {
          if (port.direction == Direction::output && port.function.empty()) {
            cell.problem = "output " + port.name + " has no function";
          }
        }
      }
      cells[cell.name] = cell;
    }
  }
}

// Verilog netlist

struct PortDeclaration {
  std::string name;
  Direction direction;
  int msb = 0;
  int lsb = 0;
  bool bus = false;
};

struct InstanceDeclaration {
  std::string cell;
  std::string name;
  int line = 0;
  std::vector<std::pair<std::string, std::vector<std::string>>> connections;
};

struct Netlist {
  std::string module;
  std::vector<PortDeclaration> ports;
  std::vector<InstanceDeclaration> instances;
  std::vector<std::pair<std::string, std::string>> aliases;
};

const char* const zero_net = "1'b0";
const char* const one_net = "1'b1";

class VerilogReader {
 public:
  explicit VerilogReader(const std::string& path) : path_(path), text_(read_file(path)) {}

  Netlist read() {
    Netlist netlist;
    Token token = next();
    if (token.kind != 'w' || token.text != "module") error(token.line, "expected module");
    netlist.module = name(next());
    Token mark = next();
    if (mark.kind == '(') {
      for (;;) {
        Token item = next();
        if (item.kind == ')') break;
        if (item.kind == ',') continue;
        if (item.kind != 'w') error(item.line, "cannot read port list at '" + item.text + "'");
        if (item.text == "input" || item.text == "output" || item.text == "inout") {
          error(item.line, "port declarations in the module header are not supported");
        }
      }
      mark = next();
    }
    if (mark.kind != ';') error(mark.line, "expected ; after the module header");

    for (;;) {
      Token word = next();
      if (word.kind == 0) error(word.line, "file ends before endmodule");
      if (word.kind != 'w') error(word.line, "cannot read '" + word.text + "'");
      if (word.text == "endmodule") break;
      if (word.text == "input" || word.text == "output" || word.text == "inout" || word.text == "wire") {
        declaration(netlist, word);
      } else if (word.text == "assign") {
        std::vector<std::string> left = expression();
        expect('=');
        std::vector<std::string> right = expression();
        expect(';');
        if (left.size() != right.size()) error(word.line, "assign joins " + std::to_string(left.size()) + " bits to " + std::to_string(right.size()));
        for (size_t bit = 0; bit < left.size(); ++bit) netlist.aliases.emplace_back(left[bit], right[bit]);
      } else if (keyword(word.text)) {
        error(word.line, "'" + word.text + "' is not supported in a gate-level netlist");
      } else {
        netlist.instances.push_back(instance(word));
      }
    }
    Token rest = next();
    if (rest.kind != 0) error(rest.line, "more than one module, and the netlist must be flat");
    return netlist;
  }

 private:
  [[noreturn]] void error(int line, const std::string& what) { fail(path_ + ":" + std::to_string(line) + ": " + what); }

  static bool keyword(const std::string& word) {
    static const char* const words[] = {"module", "reg", "tri", "supply0", "supply1", "always", "initial", "parameter",
                                        "localparam", "generate", "function", "task", "specify", "defparam", "integer"};
    for (const char* item : words) {
      if (word == item) return true;
    }
    return false;
  }

  void skip() {
    while (at_ < text_.size()) {
      char c = text_[at_];
      if (c == '\n') {
        ++line_;
        ++at_;
      } else if (std::isspace(static_cast<unsigned char>(c))) {
        ++at_;
      } else if (text_.compare(at_, 2, "//") == 0) {
        while (at_ < text_.size() && text_[at_] != '\n') ++at_;
      } else if (text_.compare(at_, 2, "/*") == 0 || text_.compare(at_, 2, "(*") == 0) {
        const char* end_mark = text_[at_] == '/' ? "*/" : "*)";
        size_t end = text_.find(end_mark, at_ + 2);
        if (end == std::string::npos) error(line_, "unterminated comment or attribute");
        line_ += std::count(text_.begin() + at_, text_.begin() + end, '\n');
        at_ = end + 2;
      } else {
        break;
      }
    }
  }

  Token scan() {
    skip();
    if (at_ >= text_.size()) return {0, "", line_};
    char c = text_[at_];
    int line = line_;
    std::string value;
    if (c == '\\') {
      ++at_;
      while (at_ < text_.size() && !std::isspace(static_cast<unsigned char>(text_[at_]))) value += text_[at_++];
      return {'w', "\\" + value, line};
    }
    if (std::isalpha(static_cast<unsigned char>(c)) || c == '_') {
      while (at_ < text_.size() && (std::isalnum(static_cast<unsigned char>(text_[at_])) || text_[at_] == '_' || text_[at_] == '$')) {
        value += text_[at_++];
      }
      return {'w', value, line};
    }
    if (std::isdigit(static_cast<unsigned char>(c)) || c == '\'') {
      while (at_ < text_.size() && std::isdigit(static_cast<unsigned char>(text_[at_]))) value += text_[at_++];
      if (at_ < text_.size() && text_[at_] == '\'') {
        value += text_[at_++];
        while (at_ < text_.size() && (std::isalnum(static_cast<unsigned char>(text_[at_])) || text_[at_] == '_' || text_[at_] == '?')) {
          value += text_[at_++];
        }
      }
      return {'n', value, line};
    }
    if (std::strchr("()[]{},;.:=#", c)) {
      ++at_;
      return {c, std::string(1, c), line};
    }
    error(line, std::string("unexpected character '") + c + "'");
  }

  Token next() {
    if (has_peeked_) {
      has_peeked_ = false;
      return peeked_;
    }
    return scan();
  }

  const Token& peek() {
    if (!has_peeked_) {
      peeked_ = scan();
      has_peeked_ = true;
    }
    return peeked_;
  }

  void expect(char kind) {
    Token token = next();
    if (token.kind != kind) error(token.line, std::string("expected '") + kind + "', found '" + token.text + "'");
  }

  std::string name(const Token& token) {
    if (token.kind != 'w') error(token.line, "expected a name, found '" + token.text + "'");
    return token.text[0] == '\\' ? token.text.substr(1) : token.text;
  }

  int number(const Token& token) {
    if (token.kind != 'n' || token.text.find('\'') != std::string::npos) error(token.line, "expected a number, found '" + token.text + "'");
    return std::atoi(token.text.c_str());
  }

  void declaration(Netlist& netlist, const Token& word) {
    bool bus = false;
    int msb = 0;
    int lsb = 0;
    if (peek().kind == '[') {
      next();
      msb = number(next());
      expect(':');
      lsb = number(next());
      expect(']');
      bus = true;
    }
    for (;;) {
      std::string declared = name(next());
      if (bus) ranges_[declared] = {msb, lsb};
      if (word.text != "wire") netlist.ports.push_back({declared, direction_of(word.text), msb, lsb, bus});
      Token mark = next();
      if (mark.kind == ';') break;
      if (mark.kind != ',') error(mark.line, "expected , or ; in a declaration");
    }
  }

  static std::vector<std::string> bits_of_range(const std::string& base, int from, int to) {
    std::vector<std::string> bits;
    int step = from >= to ? -1 : 1;
    for (int index = from;; index += step) {
      bits.push_back(base + "[" + std::to_string(index) + "]");
      if (index == to) break;
    }
    return bits;
  }

  std::vector<std::string> constant(const Token& token) {
    const std::string& text = token.text;
    size_t mark = text.find('\'');
    if (mark == std::string::npos || mark == 0) error(token.line, "unsized constant " + text);
    int width = std::atoi(text.substr(0, mark).c_str());
    size_t at = mark + 1;
    if (at < text.size() && (text[at] == 's' || text[at] == 'S')) ++at;
    if (at >= text.size()) error(token.line, "cannot read constant " + text);
    char base = std::tolower(static_cast<unsigned char>(text[at++]));
    std::string digits = text.substr(at);
    digits.erase(std::remove(digits.begin(), digits.end(), '_'), digits.end());
    std::vector<int> lsb_first;
    if (base == 'b' || base == 'h' || base == 'o') {
      int digit_bits = base == 'b' ? 1 : base == 'h' ? 4 : 3;
      for (auto digit = digits.rbegin(); digit != digits.rend(); ++digit) {
        char c = std::tolower(static_cast<unsigned char>(*digit));
        if (c == 'x' || c == 'z' || c == '?') error(token.line, "constant " + text + " holds x or z");
        int value = std::isdigit(static_cast<unsigned char>(c)) ? c - '0' : c - 'a' + 10;
        if (value >= (1 << digit_bits)) error(token.line, "cannot read constant " + text);
        for (int bit = 0; bit < digit_bits; ++bit) lsb_first.push_back((value >> bit) & 1);
      }
    } else if (base == 'd') {
      unsigned long long value = std::stoull(digits);
      for (int bit = 0; bit < 64; ++bit) lsb_first.push_back((value >> bit) & 1);
    } else {
      error(token.line, "cannot read constant " + text);
    }
    lsb_first.resize(width, 0);
    std::vector<std::string> bits;
    for (int bit = width - 1; bit >= 0; --bit) bits.push_back(lsb_first[bit] ? one_net : zero_net);
    return bits;
  }

  std::vector<std::string> expression() {
    Token token = next();
    if (token.kind == '{') {
      std::vector<std::string> bits;
      for (;;) {
        if (peek().kind == 'n' && peek().text.find('\'') == std::string::npos) error(peek().line, "replication is not supported");
        std::vector<std::string> part = expression();
        bits.insert(bits.end(), part.begin(), part.end());
        Token mark = next();
        if (mark.kind == '}') break;
        if (mark.kind != ',') error(mark.line, "expected , or } in a concatenation");
      }
      return bits;
    }
    if (token.kind == 'n') return constant(token);
    std::string base = name(token);
    if (peek().kind == '[') {
      next();
      int from = number(next());
      int to = from;
      if (peek().kind == ':') {
        next();
        to = number(next());
      }
      expect(']');
      return bits_of_range(base, from, to);
    }
    auto range = ranges_.find(base);
    if (range != ranges_.end()) return bits_of_range(base, range->second.first, range->second.second);
    return {base};
  }

  InstanceDeclaration instance(const Token& cell) {
    InstanceDeclaration declaration;
    declaration.cell = name(cell);
    declaration.line = cell.line;
    if (peek().kind == '#') error(peek().line, "instance parameters are not supported");
    declaration.name = name(next());
    expect('(');
    if (peek().kind == ')') {
      next();
    } else {
      for (;;) {
        Token dot = next();
        if (dot.kind != '.') error(dot.line, "only named port connections are supported");
        std::string port = name(next());
        expect('(');
        std::vector<std::string> bits;
        if (peek().kind != ')') bits = expression();
        expect(')');
        declaration.connections.emplace_back(port, bits);
        Token mark = next();
        if (mark.kind == ')') break;
        if (mark.kind != ',') error(mark.line, "expected , or ) after a port connection");
      }
    }
    expect(';');
    return declaration;
  }

  std::string path_;
  std::string text_;
  size_t at_ = 0;
  int line_ = 1;
  Token peeked_{0, "", 0};
  bool has_peeked_ = false;
  std::unordered_map<std::string, std::pair<int, int>> ranges_;
};

// design model

enum class Source { none, input, state, black_box, zero, one, gate };

struct Load {
  int gate;
  int slot;
};

struct Net {
  std::string name;
  Source source = Source::none;
  int driver_gate = -1;
  int driver_pin = -1;
  std::vector<Load> loads;
  std::vector<int> load_pins;
  bool black_box_load = false;
  bool output = false;
  bool pulse = false;
};

struct Gate {
  int program = -1;
  std::vector<int> inputs;
  int output = -1;
  int capture = -1;  // index of the flop whose capture this gate computes
  int instance = -1;
  int level = 0;
  int chain_slot = -1;  // input that the gate passes on unchanged or inverted, for chain tracing
  bool chain_invert = false;
};

struct Pin {
  int instance;
  std::string port;
  int net;
  bool output;
  bool clock = false;
  std::vector<Load> branches;
};

struct Instance {
  std::string name;
  const Cell* cell = nullptr;
  bool spare = false;
};

struct Flop {
  int instance;
  int gate;       // capture gate
  int state;      // net that holds the loaded value
  int scan_slot;  // SCD slot of the capture gate
};

struct Settings {
  std::string netlist;
  std::vector<std::string> liberty;
  std::vector<std::string> macro_liberty;
  std::vector<std::pair<std::string, int>> holds;
  std::string scan_enable;
  std::string scan_in = "scan_in";
  std::string scan_out = "scan_out";
  std::string spare_prefix;
  std::string stitch_log;
  std::string report;
  std::string capture_check;
  int capture_check_patterns = 8;
  int self_check = 0;
  std::string fault_sample;
  int fault_sample_count = 2;
  bool sram_free = false;
  long patterns = 32768;
  long shift_patterns = 256;
  int threads = 1;
  uint64_t seed = 1;
  double bar = -1.0;
};

class Design {
 public:
  std::vector<Net> nets;
  std::vector<Gate> gates;
  std::vector<Program> programs;
  std::vector<Pin> pins;
  std::vector<Instance> instances;
  std::vector<Flop> flops;
  std::vector<PortDeclaration> ports;
  std::vector<int> order;  // gates by level
  int levels = 0;
  std::map<std::string, int> cell_counts;
  int no_logic_cells = 0;
  int black_box_cells = 0;

  int net(const std::string& name) {
    auto found = net_index_.find(name);
    if (found != net_index_.end()) return found->second;
    int index = static_cast<int>(nets.size());
    nets.push_back(Net{});
    nets.back().name = name;
    net_index_.emplace(name, index);
    return index;
  }

  int find_net(const std::string& name) const {
    auto found = net_index_.find(name);
    return found == net_index_.end() ? -1 : found->second;
  }

  void build(const Netlist& netlist, const std::map<std::string, Cell>& cells, const std::string& spare_prefix) {
    // assign aliases
    std::unordered_map<std::string, std::string> parent;
    std::function<std::string(const std::string&)> root = [&](const std::string& name) {
      auto found = parent.find(name);
      if (found == parent.end() || found->second == name) return name;
      std::string top = root(found->second);
      parent[name] = top;
      return top;
    };
    for (const auto& [left, right] : netlist.aliases) {
      std::string a = root(left);
      std::string b = root(right);
      if (a == b) continue;
      if (a == zero_net || a == one_net) std::swap(a, b);
      if (a == zero_net || a == one_net) fail("assign joins both constants");
      parent[a] = b;
    }
    auto resolve = [&](const std::string& name) { return net(root(name)); };

    net(zero_net);
    net(one_net);
    nets[net(zero_net)].source = Source::zero;
    nets[net(one_net)].source = Source::one;

    // ports
    ports = netlist.ports;
    for (const PortDeclaration& port : netlist.ports) {
      if (port.direction == Direction::inout) fail("inout port " + port.name + " is not supported");
      std::vector<std::string> bits;
      if (port.bus) {
        int step = port.msb >= port.lsb ? -1 : 1;
        for (int index = port.msb;; index += step) {
          bits.push_back(port.name + "[" + std::to_string(index) + "]");
          if (index == port.lsb) break;
        }
      } else {
        bits.push_back(port.name);
      }
      for (const std::string& bit : bits) {
        int index = resolve(bit);
        if (port.direction == Direction::input) {
          set_source(index, Source::input, -1, "input port " + bit);
        } else {
          nets[index].output = true;
        }
      }
    }

    // cells
    for (const InstanceDeclaration& declaration : netlist.instances) {
      auto found = cells.find(declaration.cell);
      std::string where = netlist_path_ + ":" + std::to_string(declaration.line) + ": ";
      if (found == cells.end()) fail(where + "cell " + declaration.cell + " of " + declaration.name + " is in no Liberty file");
      const Cell& cell = found->second;
      if (!cell.problem.empty()) fail(where + "cell " + cell.name + " of " + declaration.name + " can't be modelled: " + cell.problem);
      ++cell_counts[cell.name];

      std::vector<std::vector<int>> port_nets(cell.ports.size());
      for (const auto& [port, bits] : declaration.connections) {
        int index = cell.port_index(port);
        if (index < 0 || cell.ports[index].direction == Direction::internal) {
          fail(where + declaration.name + " connects pin " + port + ", which " + cell.name + " does not have");
        }
        if (bits.empty()) continue;
        if (static_cast<int>(bits.size()) != cell.ports[index].width) {
          fail(where + declaration.name + " connects " + std::to_string(bits.size()) + " bits to " + port + " of " +
               std::to_string(cell.ports[index].width));
        }
        for (const std::string& bit : bits) port_nets[index].push_back(resolve(bit));
      }

      if (cell.kind == CellKind::no_logic) {
        ++no_logic_cells;
        continue;
      }
      int instance_index = static_cast<int>(instances.size());
      instances.push_back({declaration.name, &cell, !spare_prefix.empty() && declaration.name.rfind(spare_prefix, 0) == 0});

      if (cell.kind == CellKind::black_box) {
        ++black_box_cells;
        for (size_t index = 0; index < cell.ports.size(); ++index) {
          for (int bit : port_nets[index]) {
            if (cell.ports[index].direction == Direction::output) {
              set_source(bit, Source::black_box, -1, declaration.name + "/" + cell.ports[index].name);
            } else {
              nets[bit].black_box_load = true;
            }
          }
        }
        continue;
      }
      add_cell(instance_index, cell, port_nets, where);
    }

    for (size_t index = 0; index < gates.size(); ++index) {
      for (size_t slot = 0; slot < gates[index].inputs.size(); ++slot) {
        nets[gates[index].inputs[slot]].loads.push_back({static_cast<int>(index), static_cast<int>(slot)});
      }
    }
    for (const Net& item : nets) {
      bool loaded = !item.loads.empty() || item.black_box_load || item.output;
      if (loaded && item.source == Source::none) fail("net " + item.name + " has loads and no driver");
    }
    for (size_t index = 0; index < pins.size(); ++index) {
      if (!pins[index].output) nets[pins[index].net].load_pins.push_back(static_cast<int>(index));
    }
    mark_clocks();
    levelize();
  }

  void set_netlist_path(const std::string& path) { netlist_path_ = path; }

  std::vector<std::pair<std::string, int>> clock_ports;

 private:
  void set_source(int index, Source source, int gate, const std::string& what) {
    Net& item = nets[index];
    if (item.source != Source::none) fail("net " + item.name + " has more than one driver (" + what + " among them)");
    item.source = source;
    item.driver_gate = gate;
  }

  int add_program(const std::string& key, const std::string& function, int inputs, const ExpressionCompiler::Resolver& resolve) {
    auto found = program_index_.find(key);
    if (found != program_index_.end()) return found->second;
    Program program;
    program.inputs = inputs;
    program.code = ExpressionCompiler(function, resolve).compile();
    int depth = 0;
    int deepest = 0;
    for (const Instruction& step : program.code) {
      bool pushes = step.op == Op::load || step.op == Op::zero || step.op == Op::one || step.op == Op::unknown;
      depth += pushes ? 1 : (step.op == Op::invert ? 0 : -1);
      deepest = std::max(deepest, depth);
    }
    if (deepest > 60) fail("function of " + key + " is nested too deeply");
    program.tabulate();
    programs.push_back(std::move(program));
    program_index_[key] = static_cast<int>(programs.size()) - 1;
    return static_cast<int>(programs.size()) - 1;
  }

  int add_gate(int program, std::vector<int> inputs, int output, int instance) {
    Gate gate;
    gate.program = program;
    gate.inputs = std::move(inputs);
    gate.output = output;
    gate.instance = instance;
    const Program& code = programs[program];
    if (code.inputs == 1 && code.binary[0] != unknown_value && code.binary[1] != unknown_value && code.binary[0] != code.binary[1]) {
      gate.chain_slot = 0;
      gate.chain_invert = code.binary[0] == 1;
    }
    gates.push_back(std::move(gate));
    int index = static_cast<int>(gates.size()) - 1;
    if (output >= 0) set_source(output, Source::gate, index, instances[instance].name);
    return index;
  }

  static std::string single_pin(const std::string& expression, const Cell& cell) {
    std::string name;
    for (char c : expression) {
      if (std::isalnum(static_cast<unsigned char>(c)) || c == '_') name += c;
      else if (!name.empty() && cell.port_index(name) >= 0) break;
      else name.clear();
    }
    if (cell.port_index(name) < 0) fail("cell " + cell.name + ": no pin in clock expression " + expression);
    return name;
  }

  void add_cell(int instance, const Cell& cell, std::vector<std::vector<int>>& port_nets, const std::string& where) {
    const std::string& name = instances[instance].name;
    std::vector<int> input_ports;
    std::vector<int> inputs;
    for (size_t index = 0; index < cell.ports.size(); ++index) {
      const Port& port = cell.ports[index];
      if (port.direction == Direction::input) {
        if (port_nets[index].empty()) fail(where + "input " + port.name + " of " + name + " is not connected");
        input_ports.push_back(static_cast<int>(index));
        inputs.push_back(port_nets[index][0]);
      } else if (port.direction == Direction::output && port_nets[index].empty()) {
        port_nets[index].push_back(net(name + "/" + port.name));
      }
    }
    auto input_slot = [&](const std::string& pin) {
      for (size_t slot = 0; slot < input_ports.size(); ++slot) {
        if (cell.ports[input_ports[slot]].name == pin) return static_cast<int>(slot);
      }
      return -1;
    };
    int slots = static_cast<int>(inputs.size());

    std::string clock_pin;
    std::vector<int> reading_gates;
    std::vector<int> output_gates(cell.ports.size(), -1);

    if (cell.kind == CellKind::logic) {
      for (size_t index = 0; index < cell.ports.size(); ++index) {
        if (cell.ports[index].direction != Direction::output) continue;
        int program = add_program(cell.name + "/" + cell.ports[index].name, cell.ports[index].function, slots, input_slot);
        output_gates[index] = add_gate(program, inputs, port_nets[index][0], instance);
        reading_gates.push_back(output_gates[index]);
      }
    } else if (cell.kind == CellKind::flop) {
      clock_pin = single_pin(cell.clocked_on, cell);
      int state = net(name + "/" + cell.state);
      set_source(state, Source::state, -1, name);
      for (size_t index = 0; index < cell.ports.size(); ++index) {
        if (cell.ports[index].direction != Direction::output) continue;
        std::string function = strip(cell.ports[index].function);
        auto resolve_state = [&](const std::string& pin) { return pin == cell.state ? 0 : -1; };
        std::string text = function == cell.state_inverse ? "!" + cell.state : function;
        int program = add_program(cell.name + "/" + cell.ports[index].name, text, 1, resolve_state);
        output_gates[index] = add_gate(program, {state}, port_nets[index][0], instance);
      }
      // capture: clear, then preset, then the clock edge, which loads next_state or keeps the state
      std::string capture = "((" + clock_pin + ")*(" + cell.next_state + ")+!(" + clock_pin + ")*" + cell.state + ")";
      if (!cell.preset.empty()) capture = "(" + cell.preset + ")+" + capture;
      if (!cell.clear.empty()) capture = "!(" + cell.clear + ")*(" + capture + ")";
      auto resolve_capture = [&](const std::string& pin) { return pin == cell.state ? slots : input_slot(pin); };
      int program = add_program(cell.name + "/capture", capture, slots + 1, resolve_capture);
      std::vector<int> capture_inputs = inputs;
      capture_inputs.push_back(state);
      int gate = add_gate(program, capture_inputs, -1, instance);
      gates[gate].capture = static_cast<int>(flops.size());
      gates[gate].chain_slot = -1;
      int scan_slot = -1;
      for (size_t slot = 0; slot < input_ports.size(); ++slot) {
        if (cell.ports[input_ports[slot]].signal_type == "test_scan_in") scan_slot = static_cast<int>(slot);
      }
      flops.push_back({instance, gate, state, scan_slot});
      reading_gates.push_back(gate);
    } else if (cell.kind == CellKind::latch) {
      // The latch opens once in every cycle that its enable pin pulses, and keeps an unknown value otherwise.
      clock_pin = single_pin(cell.enable, cell);
      std::string value = "((" + clock_pin + ")*(" + cell.data_in + ")+!(" + clock_pin + ")*$unknown)";
      if (!cell.preset.empty()) value = "(" + cell.preset + ")+" + value;
      if (!cell.clear.empty()) value = "!(" + cell.clear + ")*(" + value + ")";
      for (size_t index = 0; index < cell.ports.size(); ++index) {
        if (cell.ports[index].direction != Direction::output) continue;
        std::string function = strip(cell.ports[index].function);
        std::string text = function == cell.state_inverse ? "!" + value : value;
        if (function != cell.state && function != cell.state_inverse) fail("latch " + cell.name + ": output " + function);
        int program = add_program(cell.name + "/" + cell.ports[index].name, text, slots, input_slot);
        output_gates[index] = add_gate(program, inputs, port_nets[index][0], instance);
        gates[output_gates[index]].chain_slot = input_slot(strip(cell.data_in));
        gates[output_gates[index]].chain_invert = function == cell.state_inverse;
        reading_gates.push_back(output_gates[index]);
      }
    } else if (cell.kind == CellKind::clock_gate) {
      // The gate latches its enables while the clock is low, so a clock pulse passes when they are
      // true before the edge. The table's rows with the clock low give that enable.
      std::vector<std::string> rows;
      std::string row;
      for (char c : cell.table) {
        if (c == ',') {
          rows.push_back(row);
          row.clear();
        } else {
          row += c;
        }
      }
      rows.push_back(row);
      int clock_column = -1;
      std::vector<std::vector<std::string>> parsed;
      for (const std::string& text : rows) {
        std::istringstream stream(text);
        std::vector<std::string> words;
        std::string word;
        while (stream >> word) words.push_back(word);
        std::vector<std::string> columns;
        for (const std::string& item : words) {
          if (item != ":") columns.push_back(item);
        }
        if (columns.size() != cell.table_inputs.size() + 2) fail("clock gate " + cell.name + ": cannot read table row '" + text + "'");
        if (columns.back() == "N") {
          for (size_t column = 0; column < cell.table_inputs.size(); ++column) {
            if (columns[column] == "H") clock_column = static_cast<int>(column);
          }
        }
        parsed.push_back(columns);
      }
      if (clock_column < 0) fail("clock gate " + cell.name + ": no clock column in its table");
      clock_pin = cell.table_inputs[clock_column];
      std::string enable;
      for (const std::vector<std::string>& columns : parsed) {
        if (columns[clock_column] != "L" || columns.back() != "H") continue;
        std::string term = "1";
        for (size_t column = 0; column < cell.table_inputs.size(); ++column) {
          if (static_cast<int>(column) == clock_column || columns[column] == "-") continue;
          term += "*" + std::string(columns[column] == "L" ? "!" : "") + cell.table_inputs[column];
        }
        enable += (enable.empty() ? "" : "+") + term;
      }
      if (enable.empty()) enable = "0";
      for (size_t index = 0; index < cell.ports.size(); ++index) {
        if (cell.ports[index].direction != Direction::output) continue;
        std::string text = clock_pin + "*(" + enable + ")";
        int program = add_program(cell.name + "/" + cell.ports[index].name, text, slots, input_slot);
        output_gates[index] = add_gate(program, inputs, port_nets[index][0], instance);
        reading_gates.push_back(output_gates[index]);
      }
    }

    for (size_t index = 0; index < cell.ports.size(); ++index) {
      const Port& port = cell.ports[index];
      if (port.direction == Direction::internal) continue;
      Pin pin{instance, port.name, port_nets[index][0], port.direction == Direction::output, false, {}};
      if (pin.output) {
        nets[pin.net].driver_pin = static_cast<int>(pins.size());
      } else {
        int slot = input_slot(port.name);
        for (int gate : reading_gates) pin.branches.push_back({gate, slot});
        pin.clock = port.name == clock_pin;
      }
      pins.push_back(pin);
    }
  }

  // Clock nets carry a pulse, not a level: 1 means the net pulses in the capture cycle. Repeaters
  // pass a pulse whatever their polarity, and a stuck clock net never pulses.
  void mark_clocks() {
    std::vector<int> work;
    for (const Pin& pin : pins) {
      if (pin.clock && !nets[pin.net].pulse) {
        nets[pin.net].pulse = true;
        work.push_back(pin.net);
      }
    }
    std::vector<char> clock_slot_pass(gates.size(), 0);
    while (!work.empty()) {
      int index = work.back();
      work.pop_back();
      Net& item = nets[index];
      if (item.source == Source::input) {
        clock_ports.emplace_back(item.name, index);
        continue;
      }
      if (item.source != Source::gate) fail("clock net " + item.name + " is driven by no gate or port");
      Gate& gate = gates[item.driver_gate];
      const Cell& cell = *instances[gate.instance].cell;
      if (cell.kind == CellKind::clock_gate) continue;
      const Program& program = programs[gate.program];
      if (cell.kind == CellKind::logic && program.inputs == 0) {
        continue;  // a tied clock: the pulse program below makes it never pulse
      }
      if (cell.kind != CellKind::logic || gate.chain_slot != 0) {
        fail("clock net " + item.name + " is driven by " + instances[gate.instance].name + " (" + cell.name +
             "), which is not a buffer, an inverter or a clock gate");
      }
      clock_slot_pass[item.driver_gate] = 1;
      int input = gate.inputs[0];
      if (!nets[input].pulse) {
        nets[input].pulse = true;
        work.push_back(input);
      }
    }
    // forward too, to repeaters that take a clock to macros alone
    for (size_t index = 0; index < nets.size(); ++index) {
      if (nets[index].pulse) work.push_back(static_cast<int>(index));
    }
    while (!work.empty()) {
      int index = work.back();
      work.pop_back();
      for (const Load& load : nets[index].loads) {
        Gate& gate = gates[load.gate];
        if (gate.output < 0 || nets[gate.output].pulse || gate.chain_slot != 0) continue;
        if (instances[gate.instance].cell->kind != CellKind::logic) continue;
        clock_slot_pass[load.gate] = 1;
        nets[gate.output].pulse = true;
        work.push_back(gate.output);
      }
    }
    std::sort(clock_ports.begin(), clock_ports.end());
    clock_ports.erase(std::unique(clock_ports.begin(), clock_ports.end()), clock_ports.end());

    // repeaters on a clock pass the pulse as it is, and a tie on a clock stops it
    int pass = -1;
    int stop = -1;
    for (size_t index = 0; index < gates.size(); ++index) {
      Gate& gate = gates[index];
      if (gate.output < 0 || !nets[gate.output].pulse) continue;
      const Cell& cell = *instances[gate.instance].cell;
      if (cell.kind != CellKind::logic) continue;
      if (programs[gate.program].inputs == 0) {
        if (stop < 0) stop = add_program("$stopped clock", "0", 0, [](const std::string&) { return -1; });
        gate.program = stop;
      } else {
        if (pass < 0) pass = add_program("$clock repeater", "A", 1, [](const std::string& pin) { return pin == "A" ? 0 : -1; });
        gate.program = pass;
        gate.chain_invert = false;
      }
    }

    // a clock net may only reach clock pins, clock repeaters and macros
    for (const Pin& pin : pins) {
      if (pin.output || !nets[pin.net].pulse || pin.clock) continue;
      bool repeater = false;
      for (const Load& branch : pin.branches) {
        const Gate& gate = gates[branch.gate];
        if (gate.output >= 0 && nets[gate.output].pulse && clock_slot_pass[branch.gate]) repeater = true;
      }
      if (!repeater) {
        fail("clock net " + nets[pin.net].name + " also reaches data pin " + pin.port + " of " + instances[pin.instance].name);
      }
    }
  }

  void levelize() {
    std::vector<int> waiting(gates.size(), 0);
    for (size_t index = 0; index < gates.size(); ++index) {
      for (int input : gates[index].inputs) {
        if (nets[input].source == Source::gate) ++waiting[index];
      }
    }
    std::vector<int> ready;
    for (size_t index = 0; index < gates.size(); ++index) {
      if (waiting[index] == 0) ready.push_back(static_cast<int>(index));
    }
    order.clear();
    while (!ready.empty()) {
      int index = ready.back();
      ready.pop_back();
      order.push_back(index);
      Gate& gate = gates[index];
      if (gate.output < 0) continue;
      for (const Load& load : nets[gate.output].loads) {
        Gate& next = gates[load.gate];
        next.level = std::max(next.level, gate.level + 1);
        if (--waiting[load.gate] == 0) ready.push_back(load.gate);
      }
    }
    if (order.size() != gates.size()) report_loop(waiting);
    std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return gates[a].level < gates[b].level; });
    levels = 0;
    for (const Gate& gate : gates) levels = std::max(levels, gate.level + 1);
  }

  [[noreturn]] void report_loop(const std::vector<int>& waiting) {
    // walk back through gates that still wait until one repeats
    int start = -1;
    for (size_t index = 0; index < gates.size() && start < 0; ++index) {
      if (waiting[index] > 0) start = static_cast<int>(index);
    }
    std::vector<int> seen(gates.size(), -1);
    std::vector<int> path;
    int current = start;
    while (seen[current] < 0) {
      seen[current] = static_cast<int>(path.size());
      path.push_back(current);
      int previous = -1;
      for (int input : gates[current].inputs) {
        const Net& item = nets[input];
        if (item.source == Source::gate && waiting[item.driver_gate] > 0) {
          previous = item.driver_gate;
          break;
        }
      }
      if (previous < 0) break;
      current = previous;
    }
    std::string text;
    size_t first = seen[current] >= 0 ? static_cast<size_t>(seen[current]) : 0;
    for (size_t step = first; step < path.size() && step < first + 12; ++step) {
      text += (text.empty() ? "" : " <- ") + instances[gates[path[step]].instance].name;
    }
    int stuck = 0;
    for (int count : waiting) stuck += count > 0;
    fail("combinational loop through " + std::to_string(path.size() - first) + " gates (" + text + "), " + std::to_string(stuck) +
         " gates behind it");
  }

  std::unordered_map<std::string, int> net_index_;
  std::map<std::string, int> program_index_;
  std::string netlist_path_;
};

// faults

enum class Status : uint8_t {
  active,
  detected_capture,
  detected_shift,
  undetected,
  spare_open,
  other_open,
  macro_inputs_only,
  behind_macros,
  held_in_test,
};

const char* status_label(Status status) {
  switch (status) {
    case Status::active: return "not simulated";
    case Status::detected_capture: return "detected in capture";
    case Status::detected_shift: return "detected in shift";
    case Status::undetected: return "undetected";
    case Status::spare_open: return "untestable, spare cells with open outputs";
    case Status::other_open: return "untestable, other cells with open outputs";
    case Status::macro_inputs_only: return "untestable, seen only at SRAM inputs";
    case Status::behind_macros: return "untestable, site always unknown behind SRAM outputs";
    case Status::held_in_test: return "untestable, held or blocked in test mode";
  }
  return "";
}

struct Fault {
  int pin;
  uint8_t value;
  Status status = Status::active;
  long pattern = -1;
};

struct Mode {
  std::string name;
  std::vector<int8_t> source_value;  // per net: -1 random, 0, 1, or unknown
  std::vector<char> observed;        // per net: a primary output strobed in this mode
};

class Grader {
 public:
  Grader(Design& design, const Settings& settings) : design_(design), settings_(settings) {}

  std::vector<Fault> faults;
  std::vector<int> representative;  // per fault
  std::vector<int> classes;         // representatives
  Mode capture;
  Mode shift;

  void make_faults() {
    for (size_t pin = 0; pin < design_.pins.size(); ++pin) {
      faults.push_back({static_cast<int>(pin), 0});
      faults.push_back({static_cast<int>(pin), 1});
    }
    std::vector<int> parent(faults.size());
    std::iota(parent.begin(), parent.end(), 0);
    std::function<int(int)> find = [&](int index) {
      while (parent[index] != index) index = parent[index] = parent[parent[index]];
      return index;
    };
    auto join = [&](int a, int b) {
      a = find(a);
      b = find(b);
      if (a != b) parent[std::max(a, b)] = std::min(a, b);
    };

    // a net with one load: the driver's output fault and the load's input fault are one fault
    for (const Net& item : design_.nets) {
      if (item.driver_pin < 0 || item.output || item.black_box_load || item.load_pins.size() != 1) continue;
      for (int value = 0; value < 2; ++value) join(item.driver_pin * 2 + value, item.load_pins[0] * 2 + value);
    }

    // an input value that fixes a one-output cell's output is the same fault as that output stuck
    std::vector<std::vector<int>> instance_pins(design_.instances.size());
    for (size_t pin = 0; pin < design_.pins.size(); ++pin) instance_pins[design_.pins[pin].instance].push_back(static_cast<int>(pin));
    for (size_t instance = 0; instance < design_.instances.size(); ++instance) {
      const Cell& cell = *design_.instances[instance].cell;
      if (cell.kind != CellKind::logic) continue;
      int output = -1;
      int outputs = 0;
      for (int pin : instance_pins[instance]) {
        if (design_.pins[pin].output) {
          output = pin;
          ++outputs;
        }
      }
      if (outputs != 1) continue;
      const Gate& gate = design_.gates[design_.nets[design_.pins[output].net].driver_gate];
      const Program& program = design_.programs[gate.program];
      for (int pin : instance_pins[instance]) {
        if (design_.pins[pin].output) continue;
        int slot = design_.pins[pin].branches[0].slot;
        for (int value = 0; value < 2; ++value) {
          int fixed = -1;
          bool constant = true;
          for (size_t combination = 0; combination < program.binary.size() && constant; ++combination) {
            if (static_cast<int>((combination >> slot) & 1) != value) continue;
            int result = program.binary[combination];
            if (result == unknown_value || (fixed >= 0 && fixed != result)) constant = false;
            fixed = result;
          }
          if (constant && fixed >= 0) join(pin * 2 + value, output * 2 + fixed);
        }
      }
    }

    representative.resize(faults.size());
    for (size_t index = 0; index < faults.size(); ++index) {
      representative[index] = find(static_cast<int>(index));
      if (representative[index] == static_cast<int>(index)) classes.push_back(static_cast<int>(index));
    }
  }

  void make_modes() {
    capture = mode("capture", 0);
    shift = mode("shift", 1);
  }

  // structural classes: a fault that reaches no flop and no strobed output can't be seen
  void classify_structure() {
    std::vector<char> seen(design_.nets.size(), 0);
    std::vector<char> macro(design_.nets.size(), 0);
    std::vector<char> gate_seen(design_.gates.size(), 0);
    std::vector<char> gate_macro(design_.gates.size(), 0);
    for (size_t index = 0; index < design_.nets.size(); ++index) {
      seen[index] = capture.observed[index] || shift.observed[index];
      macro[index] = design_.nets[index].black_box_load;
    }
    for (auto step = design_.order.rbegin(); step != design_.order.rend(); ++step) {
      const Gate& gate = design_.gates[*step];
      bool observable = gate.capture >= 0 || seen[gate.output];
      bool into_macro = gate.output >= 0 && macro[gate.output];
      gate_seen[*step] = observable;
      gate_macro[*step] = into_macro;
      for (int input : gate.inputs) {
        if (observable) seen[input] = 1;
        if (into_macro) macro[input] = 1;
      }
    }
    for (int index : classes) {
      Fault& fault = faults[index];
      const Pin& pin = design_.pins[fault.pin];
      bool observable = false;
      bool into_macro = false;
      if (pin.output) {
        observable = seen[pin.net];
        into_macro = macro[pin.net];
      } else {
        for (const Load& branch : pin.branches) {
          observable = observable || gate_seen[branch.gate];
          into_macro = into_macro || gate_macro[branch.gate];
        }
      }
      if (observable) continue;
      if (into_macro) {
        fault.status = Status::macro_inputs_only;
      } else if (design_.instances[pin.instance].spare) {
        fault.status = Status::spare_open;
      } else {
        fault.status = Status::other_open;
      }
    }
  }

  struct Progress {
    long patterns;
    long detected;
  };
  long self_checked = 0;
  long self_check_disagreements = 0;
  std::vector<Progress> curve;
  double simulation_seconds = 0;

  void simulate(const std::function<void(const std::vector<Word>&, const std::vector<Word>&)>& first_capture_block) {
    auto start = std::chrono::steady_clock::now();
    std::vector<int> active;
    for (int index : classes) {
      if (faults[index].status == Status::active) active.push_back(index);
    }
    uint64_t random_state = settings_.seed;
    long detected = 0;
    long next_mark = 64;
    for (int pass = 0; pass < 2; ++pass) {
      const Mode& mode = pass == 0 ? shift : capture;
      long blocks = (pass == 0 ? settings_.shift_patterns : settings_.patterns) / 64;
      for (long block = 0; block < blocks && !active.empty(); ++block) {
        good_simulation(mode, random_state);
        if (pass == 1 && block == 0) first_capture_block(good_, good_capture_);
        std::vector<uint64_t> found(active.size(), 0);
        std::atomic<size_t> cursor{0};
        auto work = [&](int thread) {
          Scratch& scratch = scratch_[thread];
          for (;;) {
            size_t first = cursor.fetch_add(64);
            if (first >= active.size()) break;
            size_t last = std::min(first + 64, active.size());
            for (size_t item = first; item < last; ++item) found[item] = fault_simulation(faults[active[item]], mode, scratch);
          }
        };
        std::vector<std::thread> threads;
        for (int thread = 1; thread < settings_.threads; ++thread) threads.emplace_back(work, thread);
        work(0);
        for (std::thread& thread : threads) thread.join();
        if (block == 0) self_check(mode, active, found);

        std::vector<int> remaining;
        for (size_t item = 0; item < active.size(); ++item) {
          Fault& fault = faults[active[item]];
          if (found[item]) {
            fault.status = pass == 0 ? Status::detected_shift : Status::detected_capture;
            fault.pattern = block * 64 + __builtin_ctzll(found[item]);
            ++detected;
          } else {
            remaining.push_back(active[item]);
          }
        }
        active.swap(remaining);
        if (pass == 1) {
          long done = (block + 1) * 64;
          if (done == next_mark || block + 1 == blocks || active.empty()) {
            curve.push_back({done, detected});
            next_mark *= 2;
          }
        } else if (block + 1 == blocks) {
          curve.push_back({0, detected});
        }
      }
    }
    for (int index : active) faults[index].status = Status::undetected;
    simulation_seconds = seconds_since(start);
  }

  // Faults that the patterns missed are checked once more without patterns: the values that the
  // ties, the held inputs and the SRAM outputs allow are followed from the fault site, and a fault
  // whose effect can reach no strobe as a known 0 against a known 1, in either mode, is untestable.
  void classify_undetected() {
    std::vector<uint8_t> capture_sets = value_sets(capture);
    std::vector<uint8_t> shift_sets = value_sets(shift);
    for (int index : classes) {
      Fault& fault = faults[index];
      if (fault.status != Status::undetected) continue;
      if (can_show(fault, capture, capture_sets) || can_show(fault, shift, shift_sets)) continue;
      const Pin& pin = design_.pins[fault.pin];
      bool always_unknown = capture_sets[pin.net] == (1 << unknown_value) && shift_sets[pin.net] == (1 << unknown_value);
      fault.status = always_unknown ? Status::behind_macros : Status::held_in_test;
    }
  }

  Status status_of(int fault) const { return faults[representative[fault]].status; }

  void prepare_threads() { scratch_.assign(std::max(1, settings_.threads), Scratch(design_)); }

 private:
  struct Scratch {
    std::vector<Word> value;
    std::vector<uint32_t> stamp;
    std::vector<uint32_t> queued;
    std::vector<std::vector<int>> buckets;
    uint32_t epoch = 0;
    explicit Scratch(const Design& design)
        : value(design.nets.size()), stamp(design.nets.size(), 0), queued(design.gates.size(), 0), buckets(design.levels + 1) {}
  };

  Mode mode(const std::string& name, int scan_enable) {
    Mode result;
    result.name = name;
    result.source_value.assign(design_.nets.size(), -1);
    result.observed.assign(design_.nets.size(), 0);
    for (size_t index = 0; index < design_.nets.size(); ++index) {
      const Net& item = design_.nets[index];
      if (item.source == Source::zero) result.source_value[index] = 0;
      if (item.source == Source::one) result.source_value[index] = 1;
      if (item.source == Source::black_box && !settings_.sram_free) result.source_value[index] = unknown_value;
      if (item.pulse && item.source == Source::input) result.source_value[index] = 1;
      if (item.output) {
        bool scan_output = item.name.rfind(settings_.scan_out + "[", 0) == 0 || item.name == settings_.scan_out;
        result.observed[index] = name == "capture" || scan_output;
      }
    }
    for (const auto& [port, value] : settings_.holds) {
      int index = design_.find_net(port);
      if (index < 0 || design_.nets[index].source != Source::input) fail("held input " + port + " is not an input port");
      result.source_value[index] = static_cast<int8_t>(value);
    }
    int enable = design_.find_net(settings_.scan_enable);
    if (enable < 0 || design_.nets[enable].source != Source::input) fail("scan enable " + settings_.scan_enable + " is not an input port");
    result.source_value[enable] = static_cast<int8_t>(scan_enable);
    return result;
  }

  static uint64_t next_random(uint64_t& state) {
    uint64_t z = (state += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
  }

  void good_simulation(const Mode& mode, uint64_t& random_state) {
    good_.assign(design_.nets.size(), Word{});
    good_capture_.assign(design_.flops.size(), Word{});
    for (size_t index = 0; index < design_.nets.size(); ++index) {
      const Net& item = design_.nets[index];
      if (item.source == Source::gate || item.source == Source::none) continue;
      int8_t value = mode.source_value[index];
      if (value >= 0) {
        good_[index] = constant_word(value);
      } else {
        uint64_t bits = next_random(random_state);
        good_[index] = {bits, ~bits};
      }
    }
    Word in[max_program_inputs + 1];
    for (int index : design_.order) {
      const Gate& gate = design_.gates[index];
      for (size_t slot = 0; slot < gate.inputs.size(); ++slot) in[slot] = good_[gate.inputs[slot]];
      Word result = design_.programs[gate.program].evaluate(in);
      if (gate.capture >= 0) {
        good_capture_[gate.capture] = result;
      } else {
        good_[gate.output] = result;
      }
    }
  }

  // The first block of each mode is simulated again in full for a sample of the faults, gate by gate
  // with no events, and must give the same verdict as the fault propagation.
  void self_check(const Mode& mode, const std::vector<int>& active, const std::vector<uint64_t>& found) {
    if (settings_.self_check <= 0 || active.empty()) return;
    size_t step = std::max<size_t>(1, active.size() / settings_.self_check);
    std::vector<size_t> sample;
    for (size_t item = 0; item < active.size(); item += step) sample.push_back(item);
    std::vector<char> full(sample.size(), 0);
    std::atomic<size_t> cursor{0};
    auto work = [&]() {
      for (size_t next = cursor++; next < sample.size(); next = cursor++) full[next] = full_simulation(faults[active[sample[next]]], mode);
    };
    std::vector<std::thread> threads;
    for (int thread = 1; thread < settings_.threads; ++thread) threads.emplace_back(work);
    work();
    for (std::thread& thread : threads) thread.join();
    for (size_t next = 0; next < sample.size(); ++next) {
      size_t item = sample[next];
      ++self_checked;
      if (static_cast<bool>(full[next]) != (found[item] != 0)) {
        const Pin& pin = design_.pins[faults[active[item]].pin];
        if (++self_check_disagreements <= 10) {
          std::printf("self-check: %s %s stuck-at %d in %s: full simulation %s, propagation %s\n",
                      design_.instances[pin.instance].name.c_str(), pin.port.c_str(), faults[active[item]].value, mode.name.c_str(),
                      full[next] ? "detects" : "misses", found[item] ? "detects" : "misses");
        }
      }
    }
  }

  bool full_simulation(const Fault& fault, const Mode& mode) const {
    const Pin& pin = design_.pins[fault.pin];
    Word stuck = stuck_word(pin, fault.value);
    std::vector<Word> value = good_;
    if (pin.output) value[pin.net] = stuck;
    uint64_t shown = 0;
    Word in[max_program_inputs + 1];
    for (int index : design_.order) {
      const Gate& gate = design_.gates[index];
      for (size_t slot = 0; slot < gate.inputs.size(); ++slot) in[slot] = value[gate.inputs[slot]];
      if (!pin.output) {
        for (const Load& branch : pin.branches) {
          if (branch.gate == index) in[branch.slot] = stuck;
        }
      }
      Word result = design_.programs[gate.program].evaluate(in);
      if (gate.capture >= 0) {
        shown |= known_difference(good_capture_[gate.capture], result);
      } else if (!(pin.output && gate.output == pin.net)) {
        value[gate.output] = result;
      }
    }
    for (size_t index = 0; index < value.size(); ++index) {
      if (mode.observed[index]) shown |= known_difference(good_[index], value[index]);
    }
    return shown != 0;
  }

  Word stuck_word(const Pin& pin, int value) const {
    return constant_word(design_.nets[pin.net].pulse ? 0 : value);
  }

  uint64_t fault_simulation(const Fault& fault, const Mode& mode, Scratch& scratch) const {
    const Pin& pin = design_.pins[fault.pin];
    Word stuck = stuck_word(pin, fault.value);
    if (++scratch.epoch == 0) {
      std::fill(scratch.stamp.begin(), scratch.stamp.end(), 0);
      std::fill(scratch.queued.begin(), scratch.queued.end(), 0);
      scratch.epoch = 1;
    }
    uint32_t epoch = scratch.epoch;
    int lowest = design_.levels;
    int highest = -1;
    auto value_of = [&](int index) { return scratch.stamp[index] == epoch ? scratch.value[index] : good_[index]; };
    auto schedule = [&](int net) {
      for (const Load& load : design_.nets[net].loads) {
        if (scratch.queued[load.gate] == epoch) continue;
        scratch.queued[load.gate] = epoch;
        int level = design_.gates[load.gate].level;
        scratch.buckets[level].push_back(load.gate);
        lowest = std::min(lowest, level);
        highest = std::max(highest, level);
      }
    };
    auto clear = [&]() {
      for (int level = lowest; level <= highest; ++level) scratch.buckets[level].clear();
    };
    // evaluate a gate, optionally with one input stuck, and return what it shows at a strobe
    auto evaluate = [&](int index, int stuck_slot) -> uint64_t {
      const Gate& gate = design_.gates[index];
      Word in[max_program_inputs + 1];
      for (size_t slot = 0; slot < gate.inputs.size(); ++slot) in[slot] = value_of(gate.inputs[slot]);
      if (stuck_slot >= 0) in[stuck_slot] = stuck;
      Word result = design_.programs[gate.program].evaluate(in);
      if (gate.capture >= 0) return known_difference(good_capture_[gate.capture], result);
      const Word& good = good_[gate.output];
      if (same(result, good)) return 0;
      scratch.value[gate.output] = result;
      scratch.stamp[gate.output] = epoch;
      schedule(gate.output);
      return mode.observed[gate.output] ? known_difference(good, result) : 0;
    };

    if (pin.output) {
      const Word& good = good_[pin.net];
      if (same(stuck, good)) return 0;
      scratch.value[pin.net] = stuck;
      scratch.stamp[pin.net] = epoch;
      if (mode.observed[pin.net]) {
        uint64_t shown = known_difference(good, stuck);
        if (shown) return shown;
      }
      schedule(pin.net);
    } else {
      for (const Load& branch : pin.branches) {
        scratch.queued[branch.gate] = epoch;
        uint64_t shown = evaluate(branch.gate, branch.slot);
        if (shown) {
          clear();
          return shown;
        }
      }
    }
    for (int level = lowest; level <= highest; ++level) {
      std::vector<int>& bucket = scratch.buckets[level];
      for (size_t item = 0; item < bucket.size(); ++item) {
        uint64_t shown = evaluate(bucket[item], -1);
        if (shown) {
          bucket.clear();
          for (int rest = level + 1; rest <= highest; ++rest) scratch.buckets[rest].clear();
          return shown;
        }
      }
      bucket.clear();
    }
    return 0;
  }

  // value sets: bit 0 for a possible 0, bit 1 for 1, bit 2 for unknown
  std::vector<uint8_t> value_sets(const Mode& mode) const {
    std::vector<uint8_t> sets(design_.nets.size(), 0);
    for (size_t index = 0; index < design_.nets.size(); ++index) {
      const Net& item = design_.nets[index];
      if (item.source == Source::gate || item.source == Source::none) continue;
      int8_t value = mode.source_value[index];
      sets[index] = value >= 0 ? (1 << value) : 3;
    }
    for (int index : design_.order) {
      const Gate& gate = design_.gates[index];
      if (gate.output < 0) continue;
      const Program& program = design_.programs[gate.program];
      uint8_t result = 0;
      std::vector<std::vector<uint8_t>> choices;
      for (int input : gate.inputs) {
        std::vector<uint8_t> options;
        for (uint8_t value = 0; value < 3; ++value) {
          if (sets[input] & (1 << value)) options.push_back(value);
        }
        choices.push_back(options);
      }
      enumerate(choices, [&](const uint8_t* values) {
        result |= 1 << program.exact(values);
        return result != 7;
      });
      sets[gate.output] = result;
    }
    return sets;
  }

  // calls visit with every combination until it returns false
  static void enumerate(const std::vector<std::vector<uint8_t>>& choices, const std::function<bool(const uint8_t*)>& visit) {
    size_t count = choices.size();
    std::vector<size_t> at(count, 0);
    uint8_t values[16];
    for (size_t slot = 0; slot < count; ++slot) {
      if (choices[slot].empty()) return;
      values[slot] = choices[slot][0];
    }
    for (;;) {
      if (!visit(values)) return;
      size_t slot = 0;
      while (slot < count) {
        if (++at[slot] < choices[slot].size()) {
          values[slot] = choices[slot][at[slot]];
          break;
        }
        at[slot] = 0;
        values[slot] = choices[slot][0];
        ++slot;
      }
      if (slot == count) return;
    }
  }

  // Pairs of a good and a faulty value, one bit each: bit 3 * good + faulty.
  bool can_show(const Fault& fault, const Mode& mode, const std::vector<uint8_t>& sets) const {
    const Pin& pin = design_.pins[fault.pin];
    int stuck = design_.nets[pin.net].pulse ? 0 : fault.value;
    auto stuck_pairs = [&](int net) {
      uint16_t pairs = 0;
      for (int value = 0; value < 3; ++value) {
        if (sets[net] & (1 << value)) pairs |= 1 << (3 * value + stuck);
      }
      return pairs;
    };
    auto plain_pairs = [&](int net) {
      uint16_t pairs = 0;
      for (int value = 0; value < 3; ++value) {
        if (sets[net] & (1 << value)) pairs |= 1 << (3 * value + value);
      }
      return pairs;
    };
    const uint16_t diagonal = (1 << 0) | (1 << 4) | (1 << 8);
    const uint16_t shown_pairs = (1 << 1) | (1 << 3);  // good 0 with faulty 1, and good 1 with faulty 0

    std::unordered_map<int, uint16_t> changed;
    std::map<std::pair<int, int>, int> queue;  // (level, gate)
    auto schedule = [&](int net) {
      for (const Load& load : design_.nets[net].loads) queue.emplace(std::make_pair(design_.gates[load.gate].level, load.gate), 0);
    };
    // pairs at a gate's output; true when a strobe can see them
    auto evaluate = [&](int index, int stuck_slot, uint16_t stuck_value) -> bool {
      const Gate& gate = design_.gates[index];
      const Program& program = design_.programs[gate.program];
      std::vector<std::vector<uint8_t>> choices;
      size_t combinations = 1;
      for (size_t slot = 0; slot < gate.inputs.size(); ++slot) {
        int input = gate.inputs[slot];
        uint16_t pairs;
        if (static_cast<int>(slot) == stuck_slot) {
          pairs = stuck_value;
        } else {
          auto found = changed.find(input);
          pairs = found != changed.end() ? found->second : plain_pairs(input);
        }
        std::vector<uint8_t> options;
        for (uint8_t pair = 0; pair < 9; ++pair) {
          if (pairs & (1 << pair)) options.push_back(pair);
        }
        combinations *= options.size();
        choices.push_back(options);
      }
      uint16_t result = 0;
      if (combinations > 200000) {
        result = 0x1FF;
      } else {
        uint8_t good[max_program_inputs + 1];
        uint8_t bad[max_program_inputs + 1];
        enumerate(choices, [&](const uint8_t* pairs) {
          for (size_t slot = 0; slot < choices.size(); ++slot) {
            good[slot] = pairs[slot] / 3;
            bad[slot] = pairs[slot] % 3;
          }
          result |= 1 << (3 * program.exact(good) + program.exact(bad));
          return true;
        });
      }
      if (gate.capture >= 0) return (result & shown_pairs) != 0;
      if ((result & ~diagonal) == 0) return false;
      changed[gate.output] = result;
      schedule(gate.output);
      return mode.observed[gate.output] && (result & shown_pairs);
    };

    if (pin.output) {
      uint16_t pairs = stuck_pairs(pin.net);
      if ((pairs & ~diagonal) == 0) return false;
      if (mode.observed[pin.net] && (pairs & shown_pairs)) return true;
      changed[pin.net] = pairs;
      schedule(pin.net);
    } else {
      for (const Load& branch : pin.branches) {
        if (evaluate(branch.gate, branch.slot, stuck_pairs(pin.net))) return true;
      }
    }
    while (!queue.empty()) {
      int index = queue.begin()->first.second;
      queue.erase(queue.begin());
      if (evaluate(index, -1, 0)) return true;
    }
    return false;
  }

  Design& design_;
  const Settings& settings_;
  std::vector<Word> good_;
  std::vector<Word> good_capture_;
  std::vector<Scratch> scratch_;
};

// scan chains

struct Chain {
  int index;
  std::vector<int> flops;        // from scan_in to scan_out
  std::vector<char> invert_in;   // inversion on the path into each flop's scan input
  bool invert_out = false;       // inversion from the last flop to scan_out
};

int bit_index(const std::string& name, const std::string& base) {
  if (name.rfind(base + "[", 0) != 0 || name.back() != ']') return -1;
  return std::atoi(name.c_str() + base.size() + 1);
}

std::vector<Chain> trace_chains(const Design& design, const Settings& settings) {
  std::vector<int> flop_of_gate(design.gates.size(), -1);
  for (size_t flop = 0; flop < design.flops.size(); ++flop) {
    if (design.flops[flop].scan_slot < 0) {
      fail("flop " + design.instances[design.flops[flop].instance].name + " has no scan input, and the design must be full scan");
    }
    flop_of_gate[design.flops[flop].gate] = static_cast<int>(flop);
  }

  // next stop on a scan path: a flop's scan input or a scan output, through repeaters
  struct Stop {
    int flop = -1;
    int output = -1;
    bool invert = false;
  };
  auto follow = [&](int start, const std::string& from) {
    std::vector<Stop> stops;
    std::vector<std::pair<int, bool>> work{{start, false}};
    std::vector<int> visited{start};
    while (!work.empty()) {
      auto [net, invert] = work.back();
      work.pop_back();
      const Net& item = design.nets[net];
      int output = bit_index(item.name, settings.scan_out);
      if (item.output && output >= 0) stops.push_back({-1, output, invert});
      for (const Load& load : item.loads) {
        const Gate& gate = design.gates[load.gate];
        int flop = flop_of_gate[load.gate];
        if (flop >= 0 && load.slot == design.flops[flop].scan_slot) {
          stops.push_back({flop, -1, invert});
        } else if (gate.output >= 0 && gate.chain_slot == load.slot) {
          if (std::find(visited.begin(), visited.end(), gate.output) == visited.end()) {
            visited.push_back(gate.output);
            work.push_back({gate.output, invert != gate.chain_invert});
          }
        }
      }
    }
    if (stops.empty()) fail("scan path from " + from + " reaches no scan input and no " + settings.scan_out + " bit");
    if (stops.size() > 1) fail("scan path from " + from + " reaches " + std::to_string(stops.size()) + " scan inputs or outputs");
    return stops[0];
  };

  std::vector<int> inputs;
  for (size_t index = 0; index < design.nets.size(); ++index) {
    if (design.nets[index].source == Source::input && bit_index(design.nets[index].name, settings.scan_in) >= 0) inputs.push_back(static_cast<int>(index));
  }
  if (inputs.empty()) fail("no " + settings.scan_in + " port bits");
  std::sort(inputs.begin(), inputs.end(), [&](int a, int b) {
    return bit_index(design.nets[a].name, settings.scan_in) < bit_index(design.nets[b].name, settings.scan_in);
  });

  std::vector<int> chain_of_flop(design.flops.size(), -1);
  std::vector<Chain> chains;
  for (int input : inputs) {
    Chain chain;
    chain.index = bit_index(design.nets[input].name, settings.scan_in);
    std::string from = design.nets[input].name;
    Stop stop = follow(input, from);
    while (stop.flop >= 0) {
      if (chain_of_flop[stop.flop] >= 0) {
        fail("chain " + std::to_string(chain.index) + " reaches flop " + design.instances[design.flops[stop.flop].instance].name +
             " a second time");
      }
      chain_of_flop[stop.flop] = chain.index;
      chain.flops.push_back(stop.flop);
      chain.invert_in.push_back(stop.invert);
      from = design.instances[design.flops[stop.flop].instance].name;
      stop = follow(design.flops[stop.flop].state, from);
    }
    if (stop.output != chain.index) {
      fail("chain from " + design.nets[input].name + " ends at " + settings.scan_out + "[" + std::to_string(stop.output) + "]");
    }
    chain.invert_out = stop.invert;
    chains.push_back(chain);
  }

  int off_chain = 0;
  std::string example;
  for (size_t flop = 0; flop < design.flops.size(); ++flop) {
    if (chain_of_flop[flop] >= 0) continue;
    if (off_chain++ == 0) example = design.instances[design.flops[flop].instance].name;
  }
  if (off_chain) fail(std::to_string(off_chain) + " scan flops are on no chain, " + example + " among them");

  if (!settings.stitch_log.empty()) {
    std::istringstream log(read_file(settings.stitch_log));
    std::string line;
    std::map<int, int> lengths;
    while (std::getline(log, line)) {
      int chain = 0;
      int length = 0;
      char word[16] = {0};
      if (std::sscanf(line.c_str(), "chain %d: %d %15s", &chain, &length, word) == 3 && std::strncmp(word, "flops", 5) == 0) {
        lengths[chain] = length;
      }
    }
    if (lengths.size() != chains.size()) {
      fail("the stitch log names " + std::to_string(lengths.size()) + " chains, the netlist holds " + std::to_string(chains.size()));
    }
    for (const Chain& chain : chains) {
      if (!lengths.count(chain.index) || lengths[chain.index] != static_cast<int>(chain.flops.size())) {
        fail("chain " + std::to_string(chain.index) + " holds " + std::to_string(chain.flops.size()) + " flops, the stitch log " +
             (lengths.count(chain.index) ? std::to_string(lengths[chain.index]) : std::string("none")));
      }
    }
  }
  return chains;
}

// capture check file

char bit_text(Word word, int lane) {
  if ((word.one >> lane) & 1) return '1';
  if ((word.zero >> lane) & 1) return '0';
  return 'x';
}

char flip(char bit, bool invert) {
  if (!invert || bit == 'x') return bit;
  return bit == '0' ? '1' : '0';
}

// Writes the first patterns of the first capture block as a testbench include: the bits to shift
// in and out of every chain, the inputs to apply and the outputs to expect before the capture edge.
void write_capture_check(const std::string& path, const Design& design, const Settings& settings, const std::vector<Chain>& chains,
                         const Grader& grader, const std::vector<Word>& good, const std::vector<Word>& captured) {
  int patterns = std::min(settings.capture_check_patterns, 64);
  std::ofstream file(path);
  if (!file) fail("cannot write " + path);
  file << "// Scan patterns of " << settings.netlist << ", from scripts/scan_patterns.cpp\n";
  file << "localparam int PATTERNS = " << patterns << ";\n";
  file << "localparam int CHAINS = " << chains.size() << ";\n";
  size_t longest = 0;
  for (const Chain& chain : chains) longest = std::max(longest, chain.flops.size());
  file << "localparam int LONGEST = " << longest << ";\n";
  file << "int chain_length [CHAINS] = '{";
  for (size_t index = 0; index < chains.size(); ++index) file << (index ? ", " : "") << chains[index].flops.size();
  file << "};\n";
  file << "string load_bits [PATTERNS][CHAINS];\n";
  file << "string unload_bits [PATTERNS][CHAINS];\n\n";

  file << "task automatic set_patterns();\n";
  for (int lane = 0; lane < patterns; ++lane) {
    for (const Chain& chain : chains) {
      size_t length = chain.flops.size();
      // the first bit shifted in ends in the last flop
      std::string load(length, '0');
      bool invert = false;
      std::vector<char> into(length);
      for (size_t position = 0; position < length; ++position) {
        invert = invert != static_cast<bool>(chain.invert_in[position]);
        into[position] = invert;
      }
      for (size_t shift = 0; shift < length; ++shift) {
        size_t position = length - 1 - shift;
        char value = bit_text(good[design.flops[chain.flops[position]].state], lane);
        load[shift] = flip(value, into[position]);
      }
      // the last flop shows first
      std::string unload(length, 'x');
      bool after = chain.invert_out;
      for (size_t strobe = 0; strobe < length; ++strobe) {
        size_t position = length - 1 - strobe;
        unload[strobe] = flip(bit_text(captured[chain.flops[position]], lane), after);
        after = after != static_cast<bool>(chain.invert_in[position]);
      }
      file << "  load_bits[" << lane << "][" << chain.index << "] = \"" << load << "\";\n";
      file << "  unload_bits[" << lane << "][" << chain.index << "] = \"" << unload << "\";\n";
    }
  }
  file << "endtask\n\n";

  // inputs and outputs by port
  auto port_bits = [&](const PortDeclaration& port) {
    std::vector<int> bits;
    if (port.bus) {
      int step = port.msb >= port.lsb ? -1 : 1;
      for (int index = port.msb;; index += step) {
        bits.push_back(design.find_net(port.name + "[" + std::to_string(index) + "]"));
        if (index == port.lsb) break;
      }
    } else {
      bits.push_back(design.find_net(port.name));
    }
    return bits;
  };
  file << "task automatic apply_inputs(input int pattern);\n  case (pattern)\n";
  for (int lane = 0; lane < patterns; ++lane) {
    file << "    " << lane << ": begin\n";
    for (const PortDeclaration& port : design.ports) {
      if (port.direction != Direction::input) continue;
      std::vector<int> bits = port_bits(port);
      std::string text;
      bool random = false;
      for (int bit : bits) {
        if (bit < 0 || grader.capture.source_value[bit] >= 0) {
          text += 'x';
          continue;
        }
        random = true;
        text += bit_text(good[bit], lane);
      }
      if (!random) continue;
      if (text.find('x') != std::string::npos) fail("input port " + port.name + " mixes held and random bits");
      file << "      " << port.name << " = " << bits.size() << "'b" << text << ";\n";
    }
    file << "    end\n";
  }
  file << "  endcase\nendtask\n\n";

  file << "task automatic check_outputs(input int pattern);\n  case (pattern)\n";
  for (int lane = 0; lane < patterns; ++lane) {
    file << "    " << lane << ": begin\n";
    for (const PortDeclaration& port : design.ports) {
      if (port.direction != Direction::output) continue;
      std::vector<int> bits = port_bits(port);
      std::string text;
      for (int bit : bits) text += bit < 0 ? 'x' : bit_text(good[bit], lane);
      file << "      compare_output(\"" << port.name << "\", pattern, " << port.name << ", " << bits.size() << "'b" << text << ", "
           << bits.size() << ");\n";
    }
    file << "    end\n";
  }
  file << "  endcase\nendtask\n";
}

// Input pins to tie in a netlist copy, for the simulator to run the capture check on: some that the
// checked patterns detect in capture, which must fail it, and some that no pattern detects, which
// must pass it.
void write_fault_sample(const std::string& path, const Design& design, const Settings& settings, const Grader& grader) {
  std::vector<int> detected;
  std::vector<int> undetected;
  for (size_t index = 0; index < grader.faults.size(); ++index) {
    const Pin& pin = design.pins[grader.faults[index].pin];
    if (pin.output || design.nets[pin.net].pulse) continue;
    const Fault& fault = grader.faults[grader.representative[index]];
    if (fault.status == Status::detected_capture && fault.pattern < settings.capture_check_patterns) detected.push_back(static_cast<int>(index));
    if (fault.status == Status::undetected) undetected.push_back(static_cast<int>(index));
  }
  std::ofstream file(path);
  if (!file) fail("cannot write " + path);
  for (const auto& [list, expect] : {std::make_pair(&detected, "detected"), std::make_pair(&undetected, "undetected")}) {
    if (list->empty()) continue;
    int count = std::min<int>(settings.fault_sample_count, static_cast<int>(list->size()));
    for (int item = 0; item < count; ++item) {
      const Fault& fault = grader.faults[(*list)[(item * 2 + 1) * list->size() / (2 * count)]];
      const Pin& pin = design.pins[fault.pin];
      const Fault& found = grader.faults[grader.representative[&fault - grader.faults.data()]];
      file << design.instances[pin.instance].name << " " << pin.port << " " << static_cast<int>(fault.value) << " " << expect << " "
           << (found.pattern >= 0 ? std::to_string(found.pattern) : std::string("-")) << "\n";
    }
  }
}

// main

void usage() {
  std::fprintf(stderr,
               "usage: scan_patterns --netlist FILE --liberty FILE [--liberty FILE] [--macro-liberty FILE]\n"
               "         --scan-enable PORT [--hold PORT=VALUE]... [--scan-in PORT] [--scan-out PORT]\n"
               "         [--spare-prefix TEXT] [--stitch-log FILE] [--patterns N] [--shift-patterns N]\n"
               "         [--threads N] [--seed N] [--sram-outputs unknown|free] [--min-coverage PCT]\n"
               "         [--report FILE] [--capture-check FILE] [--capture-check-patterns N] [--self-check N]\n"
               "         [--fault-sample FILE] [--fault-sample-count N]\n");
}

Settings parse_arguments(int count, char** arguments) {
  Settings settings;
  for (int index = 1; index < count; ++index) {
    std::string option = arguments[index];
    auto value = [&]() -> std::string {
      if (index + 1 >= count) fail("option " + option + " needs a value");
      return arguments[++index];
    };
    if (option == "--netlist") settings.netlist = value();
    else if (option == "--liberty") settings.liberty.push_back(value());
    else if (option == "--macro-liberty") settings.macro_liberty.push_back(value());
    else if (option == "--scan-enable") settings.scan_enable = value();
    else if (option == "--scan-in") settings.scan_in = value();
    else if (option == "--scan-out") settings.scan_out = value();
    else if (option == "--spare-prefix") settings.spare_prefix = value();
    else if (option == "--stitch-log") settings.stitch_log = value();
    else if (option == "--report") settings.report = value();
    else if (option == "--capture-check") settings.capture_check = value();
    else if (option == "--capture-check-patterns") settings.capture_check_patterns = std::stoi(value());
    else if (option == "--self-check") settings.self_check = std::stoi(value());
    else if (option == "--fault-sample") settings.fault_sample = value();
    else if (option == "--fault-sample-count") settings.fault_sample_count = std::stoi(value());
    else if (option == "--patterns") settings.patterns = std::stol(value());
    else if (option == "--shift-patterns") settings.shift_patterns = std::stol(value());
    else if (option == "--threads") settings.threads = std::stoi(value());
    else if (option == "--seed") settings.seed = std::stoull(value());
    else if (option == "--min-coverage") settings.bar = std::stod(value());
    else if (option == "--sram-outputs") {
      std::string mode = value();
      if (mode != "unknown" && mode != "free") fail("--sram-outputs takes unknown or free");
      settings.sram_free = mode == "free";
    } else if (option == "--hold") {
      std::string text = value();
      size_t mark = text.find('=');
      if (mark == std::string::npos || (text.substr(mark + 1) != "0" && text.substr(mark + 1) != "1")) fail("--hold takes PORT=0 or PORT=1");
      settings.holds.emplace_back(text.substr(0, mark), text[mark + 1] - '0');
    } else {
      usage();
      fail("unknown option " + option);
    }
  }
  if (settings.netlist.empty() || settings.liberty.empty() || settings.scan_enable.empty()) {
    usage();
    fail("--netlist, --liberty and --scan-enable are needed");
  }
  if (settings.patterns % 64 || settings.shift_patterns % 64 || settings.patterns <= 0) fail("pattern counts must be multiples of 64");
  if (settings.threads < 1) fail("--threads must be 1 or more");
  return settings;
}

int run(const Settings& settings) {
  auto start = std::chrono::steady_clock::now();
  std::map<std::string, Cell> cells;
  for (const std::string& path : settings.liberty) read_cells(path, false, cells);
  for (const std::string& path : settings.macro_liberty) read_cells(path, true, cells);
  Netlist netlist = VerilogReader(settings.netlist).read();
  Design design;
  design.set_netlist_path(settings.netlist);
  design.build(netlist, cells, settings.spare_prefix);
  std::string module = netlist.module;
  netlist = Netlist{};
  double read_seconds = seconds_since(start);

  long cells_with_logic = 0;
  for (const auto& [name, count] : design.cell_counts) {
    CellKind kind = cells[name].kind;
    if (kind != CellKind::no_logic && kind != CellKind::black_box) cells_with_logic += count;
  }
  std::printf("netlist %s: module %s, %ld logic cells, %zu flops, %d macros, %d cells without logic, %d levels\n",
              settings.netlist.c_str(), module.c_str(), cells_with_logic, design.flops.size(), design.black_box_cells,
              design.no_logic_cells, design.levels);
  std::string clocks;
  for (const auto& [name, net] : design.clock_ports) clocks += (clocks.empty() ? "" : ", ") + name;
  std::printf("clock ports: %s\n", clocks.c_str());

  std::vector<Chain> chains = trace_chains(design, settings);
  for (const Chain& chain : chains) std::printf("chain %d: %zu flops\n", chain.index, chain.flops.size());

  Grader grader(design, settings);
  grader.make_faults();
  grader.make_modes();
  grader.classify_structure();
  grader.prepare_threads();
  std::printf("faults: %zu on %zu cell pins, %zu after collapsing\n", grader.faults.size(), design.pins.size(), grader.classes.size());
  std::printf("SRAM outputs: %s\n", settings.sram_free ? "free inputs" : "unknown (X)");
  std::fflush(stdout);

  grader.simulate([&](const std::vector<Word>& good, const std::vector<Word>& captured) {
    if (!settings.capture_check.empty()) write_capture_check(settings.capture_check, design, settings, chains, grader, good, captured);
  });
  auto check_start = std::chrono::steady_clock::now();
  grader.classify_undetected();
  double check_seconds = seconds_since(check_start);

  std::map<Status, long> counts;
  for (int index : grader.classes) ++counts[grader.faults[index].status];
  long total = static_cast<long>(grader.classes.size());
  long detected = counts[Status::detected_capture] + counts[Status::detected_shift];
  long untestable = counts[Status::spare_open] + counts[Status::other_open] + counts[Status::macro_inputs_only] +
                    counts[Status::behind_macros] + counts[Status::held_in_test];

  for (const auto& point : grader.curve) {
    if (point.patterns == 0) {
      std::printf("after %ld shift patterns: %ld detected\n", settings.shift_patterns, point.detected);
    } else {
      std::printf("after %ld capture patterns: %ld detected, %.2f%%\n", point.patterns, point.detected,
                  100.0 * point.detected / std::max(1L, total - untestable));
    }
  }
  std::printf("%-58s %8s\n", "class of collapsed faults", "faults");
  for (Status status : {Status::detected_capture, Status::detected_shift, Status::undetected, Status::spare_open, Status::other_open,
                        Status::macro_inputs_only, Status::behind_macros, Status::held_in_test}) {
    std::printf("%-58s %8ld\n", status_label(status), counts[status]);
  }
  std::printf("%-58s %8ld\n", "all", total);
  double coverage = 100.0 * detected / std::max(1L, total - untestable);
  double fault_coverage = 100.0 * detected / std::max(1L, total);
  std::printf("times: reading %.1f s, simulation %.1f s, untestable check %.1f s, all %.1f s\n", read_seconds,
              grader.simulation_seconds, check_seconds, seconds_since(start));

  if (!settings.report.empty()) {
    std::ofstream report(settings.report);
    if (!report) fail("cannot write " + settings.report);
    report << "# every fault that the patterns did not detect, before collapsing: instance pin stuck-at class\n";
    for (size_t index = 0; index < grader.faults.size(); ++index) {
      Status status = grader.status_of(static_cast<int>(index));
      if (status == Status::detected_capture || status == Status::detected_shift) continue;
      const Pin& pin = design.pins[grader.faults[index].pin];
      report << design.instances[pin.instance].name << " " << pin.port << " " << static_cast<int>(grader.faults[index].value) << " "
             << status_label(status) << "\n";
    }
  }

  if (!settings.fault_sample.empty()) write_fault_sample(settings.fault_sample, design, settings, grader);

  if (settings.self_check > 0) {
    std::printf("self-check: %ld faults simulated again in full, %ld disagree\n", grader.self_checked,
                grader.self_check_disagreements);
  }
  std::printf("FIGURE stuck_at_coverage_pct %.2f\n", coverage);
  std::printf("FIGURE stuck_at_fault_coverage_pct %.2f\n", fault_coverage);
  if (grader.self_check_disagreements > 0) {
    std::printf("FAIL the fault propagation disagrees with full simulation on %ld faults\n", grader.self_check_disagreements);
    return 1;
  }
  if (settings.bar >= 0 && coverage < settings.bar) {
    std::printf("FAIL stuck-at coverage %.2f%% is below the bar of %.2f%%\n", coverage, settings.bar);
    return 1;
  }
  return 0;
}

}  // namespace

int main(int count, char** arguments) {
  try {
    return run(parse_arguments(count, arguments));
  } catch (const Failure& failure) {
    std::fflush(stdout);
    std::printf("FAIL %s\n", failure.what());
    return 2;
  } catch (const std::exception& exception) {
    std::fflush(stdout);
    std::printf("FAIL %s\n", exception.what());
    return 2;
  }
}
