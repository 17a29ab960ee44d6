# The ready queue entries of rsp_ingress are clocked through the ICG cell model (clock_gate). With
# test_mode held low, the cell passes a rising edge of clk exactly when its enable is high before
# the edge, so each entry is made a flop on clk with that enable and the proof runs on one clock.
# Run after prep, inside the flattened top (cd TOP).
yosys select -assert-count 32 "c:\$driver\$u_rsp.g_ready?*?.value_q"
for {set e 0} {$e < 32} {incr e} {
  set cell "\$driver\$u_rsp.g_ready\[$e\].value_q"
  set pattern "c:\$driver\$u_rsp.g_ready?$e?.value_q"
  yosys select -assert-count 1 $pattern
  yosys chtype -set \$dffe $pattern
  yosys setparam -set EN_POLARITY 1 $pattern
  yosys connect -port $cell CLK \\clk
  yosys connect -port $cell EN "\\u_rsp.g_ready\[$e\].u_gate.u_icg.ENA"
}
yosys opt_clean
yosys select -assert-none t:\$dlatch
