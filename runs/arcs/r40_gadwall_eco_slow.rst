1 arcs moved by more than 50 ps at the slow corner (arcs: 2868 before, 2868 after, 0 only before, 0 only after).

================================== ==== =========== =========
Main term                          Arcs Traced (ps) Pins
================================== ==== =========== =========
buffers and gates on the data path 1    +94 to +94  rst_smp_n
================================== ==== =========== =========

========= =================== ========= =========== ==== ============================================================== ============================================================== ===================================================================================================================================================================================
Pin       Arc                 View (ps) Traced (ps) Edge Path, release 1.2                                              Path, release 1.2.1                                            Cause
========= =================== ========= =========== ==== ============================================================== ============================================================== ===================================================================================================================================================================================
rst_smp_n setup, clk_smp rise +94.5     +94.5       fall rst_smp_n to u_record_sequencer/records_done[2]$_SDFFE_PP0P_/D rst_smp_n to u_record_sequencer/records_done[2]$_SDFFE_PP0P_/D buffers and gates of the data path, 11 to 11 (+96 ps; largest stage in release 1.2.1: u_record_sequencer/_3078_ (sg13g2_nor2_1, 380 ps at 45 fF, slew 284 ps, next pin 33 um away))
========= =================== ========= =========== ==== ============================================================== ============================================================== ===================================================================================================================================================================================
