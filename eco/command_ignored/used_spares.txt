# -----------------------------------------------------------------------------
# used_spares.txt: spares that the COMMAND_IGNORED change connects
# -----------------------------------------------------------------------------
spare_island0_nand2_0
spare_island0_nor2_0
spare_island0_flop_0
spare_island0_dlygate
spare_island1_or2
spare_island1_o21ai
spare_island1_a21oi
spare_island1_flop_0
spare_island1_dlygate
spare_island1_nor2_0
spare_island1_nand2_0
spare_island1_and2
