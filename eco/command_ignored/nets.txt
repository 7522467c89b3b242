# -----------------------------------------------------------------------------
# nets.txt: nets that the COMMAND_IGNORED change connects or disconnects
# -----------------------------------------------------------------------------
# Island 0, sequencer register
spare_island0_lo
u_record_sequencer/_0054_
u_record_sequencer/_1451_
u_record_sequencer/_1061_
command_ignored_start_n
command_ignored_next
command_ignored_early_n
command_ignored_n
spare_island0_flop_0_scan_q

# Island 1, ERROR bit 4, its read and interrupt terms
spare_island1_lo
u_register_file/_0485_
u_register_file/_0505_
u_register_file/_0855_
u_register_file/net3802
u_register_file/net7558
u_register_file/_0857_
u_register_file/_0359_
u_register_file/_0349_
spare_island1_flop_0_scan_q
command_ignored_clear_n
command_ignored_kept_n
command_ignored_error_next
command_ignored_delayed
command_ignored_interrupt_n
command_ignored_read_n
command_ignored_read
