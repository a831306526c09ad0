# Metal revision 1: spare pins and the nets they join
# Each row is an instance, a pin and the net that the pin joins. Nets that
# the base lacks are created. Base nets are named as in the release 1.2
# netlist, and eco/metal1.tcl checks each one's driver before joining it.
# The reset and scan enable of each flag flop are the nearest leaves of those
# trees with room for one more load, and are chosen by the script.

# served reads of CAR_LIMITS and ID
# The decodes sit beside the address registers and send their results west,
# each through a buffer: a read at 0x00C (_17359_ holds offset[11:6] = 0 with
# offset[3:2] = 11, and _17383_ offset[5:4]) and a read at 0x000 (_17390_).
# Beside the response registers each is qualified with the served access
# (net10107 is the register file's done).
set joins {
  spare_2_01_nor2  A    _17359_
  spare_2_01_nor2  B    _17383_
  spare_2_01_nor2  Y    rev1_limits_offset
  spare_2_01_nand2 A    _17400_
  spare_2_01_nand2 B    rev1_limits_offset
  spare_2_01_nand2 Y    rev1_limits_read_n
  spare_2_01_buf   A    rev1_limits_read_n
  spare_2_01_buf   X    rev1_limits_read_n_buf
  spare_2_01_o21ai A1   _17400_
  spare_2_01_o21ai A2   _17400_
  spare_2_01_o21ai B1   _17390_
  spare_2_01_o21ai Y    rev1_id_read_n
  spare_1_01_buf   A    rev1_id_read_n
  spare_1_01_buf   X    rev1_id_read_n_buf

  spare_1_00_mux2  S    net10107
  spare_1_00_mux2  A0   spare_1_00_high
  spare_1_00_mux2  A1   rev1_limits_read_n_buf
  spare_1_00_mux2  X    rev1_limits_clear_n
  spare_1_00_inv   A    rev1_limits_clear_n
  spare_1_00_inv   Y    rev1_limits_clear
  spare_1_00_nand2 A    net10107
  spare_1_00_nand2 B    net10107
  spare_1_00_nand2 Y    rev1_done_n
  spare_1_00_nor2  A    rev1_done_n
  spare_1_00_nor2  B    rev1_id_read_n_buf
  spare_1_00_nor2  Y    rev1_id_read
}

# response bits 0 and 1
# Each keep term is low where revision 1 changes the bit: a served ID read,
# whose bit 0 was 1 and bit 1 was 0, or a served CAR_LIMITS read with its flag
# set, where revision 0 refused the read and returned 0. The XNOR then flips
# the bit that the base logic would load.
lappend joins {*}{
  spare_1_00_a21oi A1   rev1_limits_clear
  spare_1_00_a21oi A2   u_regs.car_limits[0]
  spare_1_00_a21oi B1   rev1_id_read
  spare_1_00_a21oi Y    rev1_read_data_keep0
  spare_1_00_xnor2 A    _00781_
  spare_1_00_xnor2 B    rev1_read_data_keep0
  spare_1_00_xnor2 Y    rev1_read_data_next0
  u_apb.read_data_hold[0]_reg D rev1_read_data_next0

  spare_2_00_a21oi A1   rev1_limits_clear
  spare_2_00_a21oi A2   u_regs.car_limits[1]
  spare_2_00_a21oi B1   rev1_id_read
  spare_2_00_a21oi Y    rev1_read_data_keep1
  spare_2_00_xnor2 A    _00780_
  spare_2_00_xnor2 B    rev1_read_data_keep1
  spare_2_00_xnor2 Y    rev1_read_data_next1
  u_apb.read_data_hold[1]_reg D rev1_read_data_next1
}

# response error
# A served CAR_LIMITS read is no longer refused. A1 keeps its tie low.
lappend joins {*}{
  spare_2_00_mux2  S    rev1_limits_clear
  spare_2_00_mux2  A0   _00961_
  spare_2_00_mux2  X    rev1_error_next
  u_apb.error_hold_reg D rev1_error_next
}

# carrier limit flags
# The stage-9 at-limit flags leave the carrier through a buffer each in the
# spare row north of it, and run west along that row. Buffers in the row of
# the at-limit registers put the wires beside the loop filter's stage-7
# logic, whose worst path then lost 7 ps to coupling. Each flag flop takes
# the chain link between two free-running flops under its own clock tap.
# The low flag's a21oi is taken by the response logic, so its set and
# clear are built from a NAND2, an inverter and an O21AI used as a NAND.
lappend joins {*}{
  spare_2_03_buf   A    u_carrier.at_high
  spare_2_03_buf   X    rev1_car_at_high
  spare_2_01_a21oi A1   u_regs.car_limits[0]
  spare_2_01_a21oi A2   rev1_limits_clear_n
  spare_2_01_a21oi B1   rev1_car_at_high
  spare_2_01_a21oi Y    rev1_car_limits_next_n0
  spare_2_01_inv   A    rev1_car_limits_next_n0
  spare_2_01_inv   Y    rev1_car_limits_next0
  spare_2_01_flop  D    rev1_car_limits_next0
  spare_2_01_flop  Q    u_regs.car_limits[0]
  spare_2_01_flop  SCD  u_carrier.lim_hi_copy[20]
  u_carrier.lim_lo_copy[19]_reg SCD u_regs.car_limits[0]

  spare_2_02_buf   A    u_carrier.at_low
  spare_2_02_buf   X    rev1_car_at_low
  spare_2_00_inv   A    rev1_car_at_low
  spare_2_00_inv   Y    rev1_car_at_low_n
  spare_2_00_nand2 A    u_regs.car_limits[1]
  spare_2_00_nand2 B    rev1_limits_clear_n
  spare_2_00_nand2 Y    rev1_car_limits_kept_n1
  spare_2_00_o21ai A1   rev1_car_limits_kept_n1
  spare_2_00_o21ai A2   rev1_car_limits_kept_n1
  spare_2_00_o21ai B1   rev1_car_at_low_n
  spare_2_00_o21ai Y    rev1_car_limits_next1
  spare_2_00_flop  D    rev1_car_limits_next1
  spare_2_00_flop  Q    u_regs.car_limits[1]
  spare_2_00_flop  SCD  u_trace.skip[6]
  u_apb.u_core_reset_cross.flag_reg SCD u_regs.car_limits[1]
}

# base nets and their drivers, as the release 1.2 netlist has them
set base_drivers {
  _17359_                   _47558_/Y
  _17383_                   _47582_/Y
  _17390_                   _47589_/Y
  _17400_                   _47599_/Y
  net10107                  place10107/X
  _00781_                   _48449_/Y
  _00780_                   _48430_/Y
  _00961_                   _48954_/Y
  u_carrier.at_high         u_carrier.at_high_reg/Q
  u_carrier.at_low          u_carrier.at_low_reg/Q
  u_trace.skip[6]           u_trace.skip[6]_reg/Q
  u_carrier.lim_hi_copy[20] u_carrier.lim_hi_copy[20]_reg/Q
  spare_1_00_high           spare_1_00_tiehi/L_HI
}

# flag flops and the chain links they take
set flag_flops {
  spare_2_01_flop u_carrier.lim_hi_copy[20]_reg u_carrier.lim_lo_copy[19]_reg
  spare_2_00_flop u_trace.skip[6]_reg u_apb.u_core_reset_cross.flag_reg
}
