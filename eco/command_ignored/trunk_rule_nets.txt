# -----------------------------------------------------------------------------
# trunk_rule_nets.txt: trunk nets routed off their rule in release 1.2
# -----------------------------------------------------------------------------
clk_channel\[0\]
clk_channel\[1\]
clk_channel\[2\]
clk_channel\[3\]
clk_packer
clk_smp
u_packer/_2454_
u_packer/_2455_
u_packer/_2456_
u_record_sequencer/_1523_
u_record_sequencer/_1524_
u_record_sequencer/_1525_
u_record_sequencer/_1526_
u_record_sequencer/_1527_
u_record_sequencer/_1528_
trunk_root
clk_smp_direct
clk_packer_direct
clk_packer_macros
clk_cfg_direct
clk_mem_trunk
clk_mem_east
clk_mem_east_5
clk_mem_east_4
clk_mem_east_3
clk_mem_east_2
clk_mem_east_1
clk_mem_west_direct
clk_mem_west_macros
clk_mem_east_direct
clknet_0_u_packer\/_2454_
clknet_0_u_packer\/_2455_
clknet_0_u_packer\/_2456_
clknet_0_u_record_sequencer\/_1523_
clknet_0_u_record_sequencer\/_1524_
clknet_0_u_record_sequencer\/_1525_
clknet_0_u_record_sequencer\/_1526_
clknet_0_u_record_sequencer\/_1527_
clknet_0_u_record_sequencer\/_1528_
clknet_0_clk_smp_direct
clknet_1_0_4_clk_smp_direct
clknet_1_1_4_clk_smp_direct
clknet_2_0_0_clk_smp_direct
clknet_2_1_0_clk_smp_direct
clknet_2_2_0_clk_smp_direct
clknet_2_3_0_clk_smp_direct
clknet_0_clk_packer_direct
clknet_1_0_1_clk_packer_direct
clknet_1_1_1_clk_packer_direct
clknet_0_clk_packer_macros
clknet_0_clk_cfg_direct
clknet_0_clk_mem_west_direct
clknet_1_0_1_clk_mem_west_direct
clknet_1_1_1_clk_mem_west_direct
clknet_2_0_1_clk_mem_west_direct
clknet_2_1_1_clk_mem_west_direct
clknet_2_2_1_clk_mem_west_direct
clknet_2_3_1_clk_mem_west_direct
clknet_0_clk_mem_west_macros
clknet_0_clk_mem_east_direct
