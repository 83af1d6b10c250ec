# Write gating of the SRAM words, release 1.4: the pins of the outline's connection list,
# joined in the metal layers of its routed release 1.3 layout
join_listed $::env(ECO_LIST)
