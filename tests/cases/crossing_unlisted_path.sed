# ============================================================================
# crossing_unlisted_path.sed : core register feeding a fabric register
# ============================================================================

/^endmodule/i\
 wire unlisted_core_q;\
 wire unlisted_fabric_q;\
 DFFHQNx1_ASAP7_75t_R unlisted_core_flop (.CLK(clk), .D(unlisted_core_q), .QN(unlisted_core_q));\
 DFFHQNx1_ASAP7_75t_R unlisted_fabric_flop (.CLK(hclk), .D(unlisted_core_q), .QN(unlisted_fabric_q));
