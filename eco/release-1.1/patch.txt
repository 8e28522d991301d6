# release 1.1 on the release 1.0 layout: activation completed (STATUS[6]) and revision 1 (INFO[11:8])
# read by flow/metal_patch.tcl; names are the database's, new nets start with eco_
#
#   gate <spare cell> <function> <pin>=<net> ...
#   move <released cell> <input pin> <net>

# handoff: serving and owner differ, and the owner's subframe ends (_30899_ low selects serving for
# the owner register); owner drives seven loads, so it is read once, through an inverter, to keep its
# fanout within the library's eight
gate spare_1_5_inv_0    INV    A=u_seq.owner  Y=eco_owner_n
gate spare_1_5_nor2_0   NOR2   A=u_seq.serving  B=eco_owner_n  Y=eco_owner_first
gate spare_1_5_nand2_0  NAND2  A=u_seq.serving  B=eco_owner_n  Y=eco_owner_second_n
gate spare_1_5_inv_1    INV    A=eco_owner_second_n  Y=eco_owner_second
gate spare_1_5_nor2_1   NOR2   A=eco_owner_first  B=eco_owner_second  Y=eco_owner_same
gate spare_2_4_nor2_0   NOR2   A=_30899_  B=eco_owner_same  Y=eco_handoff

# activation completed register: set by the handoff, cleared by an accepted ACT_CTRL write (_30882_),
# which arrives late in the cycle and so passes three gates of one group; the reset is the core
# reset of the sequencer's serving register (net15207)
gate spare_1_4_nor2_0   NOR2   A=eco_handoff  B=eco_completed  Y=eco_completed_hold_n
gate spare_1_4_nor2_1   NOR2   A=_30882_  B=eco_completed_hold_n  Y=eco_completed_next
gate spare_1_4_dfrbpq_0 DFFR   D=eco_completed_d  RESET_B=net15207  Q=eco_completed

# scan multiplexer: the register joins chain 1 between u_timing_1.cqi_clear_kept[1] and [0]; the
# scan enable comes from two of its buffers with four loads each (net21690, net21821)
gate spare_1_4_inv_0    INV    A=net21690  Y=eco_scan_en_n
gate spare_1_4_nand2_1  NAND2  A=eco_completed_next  B=eco_scan_en_n  Y=eco_scan_capture_n
gate spare_2_4_nand2_0  NAND2  A=u_timing_1.cqi_clear_kept\[1\]  B=net21821  Y=eco_scan_shift_n
gate spare_1_4_nand2_0  NAND2  A=eco_scan_shift_n  B=eco_scan_capture_n  Y=eco_completed_d
move u_timing_1.cqi_clear_kept\[0\]$_DFFE_PN0P_  SCD  eco_completed

# local read enable (net15572, eight loads): read once through an inverter, whose copy back takes
# over the B2 input of bit 8's read gate
gate spare_1_3_inv_0    INV    A=net15572  Y=eco_local_read_n
gate spare_1_3_inv_1    INV    A=eco_local_read_n  Y=eco_local_read
move _73310_  B2  eco_local_read

# STATUS[6]: the local read of bit 6 is forced high, through the clear input C1 of its read gate
# (net13603), when STATUS (_35791_) is read locally with the register set; the late read data of
# bit 6 keeps its own path
gate spare_1_3_nand2_0  NAND2  A=_35791_  B=eco_completed  Y=eco_status_completed_n
gate spare_1_3_nor2_0   NOR2   A=eco_status_completed_n  B=eco_local_read_n  Y=eco_status_read_completed
gate spare_1_3_nor2_1   NOR2   A=net13603  B=eco_status_read_completed  Y=eco_status_clear_n
gate spare_2_3_inv_0    INV    A=eco_status_clear_n  Y=eco_status_clear
move _73452_  C1  eco_status_clear

# INFO[8]: likewise bit 8 is forced high when INFO (_35795_) is read locally
gate spare_2_3_nand2_0  NAND2  A=_35795_  B=eco_local_read  Y=eco_info_read_n
gate spare_2_3_inv_1    INV    A=net13603  Y=eco_read_clear_n
gate spare_2_3_nand2_1  NAND2  A=eco_read_clear_n  B=eco_info_read_n  Y=eco_info_clear
move _73310_  C1  eco_info_clear
