// --------------------------------------------------------------
// eq_config.vh    Equalizer build configuration
// --------------------------------------------------------------

`ifndef EQ_CONFIG_VH
`define EQ_CONFIG_VH

// Complex multipliers per branch (2 to 4)
`define EQ_MULTIPLIERS 2

// Cycles per carrier in the cancellation passes
`define EQ_C_CYCLES ((`EQ_MULTIPLIERS <= 2) ? 5 : 4)

`endif
