# Metal revision 1: spare pins and the nets they join
# Each row is an instance, a pin and the net that the pin joins. Nets that
# the base lacks are created. Base nets are named as in the release 1.2
# netlist, and eco/metal1.tcl checks each one's driver before joining it.
# The reset and scan enable of each flag flop are the nearest leaves of those
# trees with room for one more load, and are chosen by the script.

# served read of CAR_LIMITS
# rev1_limits_offset is a read at offset[11:4] = 0 with offset[3:2] = 11,
# less offset[5:4], which _17382_ holds low. The decode sits beside the
# address registers and sends its result west through the group's buffer.
set joins {
  spare_2_01_nor2  A    u_apb.access_write
  spare_2_01_nor2  B    _17359_
  spare_2_01_nor2  Y    rev1_limits_offset
  spare_2_01_nand2 A    rev1_limits_offset
  spare_2_01_nand2 B    _17382_
  spare_2_01_nand2 Y    rev1_limits_read_n
  spare_2_01_buf   A    rev1_limits_read_n
  spare_2_01_buf   X    rev1_limits_read_n_buf

  spare_1_00_mux2  S    net10107
  spare_1_00_mux2  A0   spare_1_00_high
  spare_1_00_mux2  A1   rev1_limits_read_n_buf
  spare_1_00_mux2  X    rev1_limits_clear_n
  spare_1_00_inv   A    rev1_limits_clear_n
  spare_1_00_inv   Y    rev1_limits_clear
}

# ID read
# _17803_ is low for a served read of ID.
lappend joins {*}{
  spare_2_00_inv   A    _17803_
  spare_2_00_inv   Y    rev1_id_read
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
# A served CAR_LIMITS read is no longer refused. A0 keeps its tie low.
lappend joins {*}{
  spare_2_00_mux2  S    rev1_limits_clear
  spare_2_00_mux2  A1   _00961_
  spare_2_00_mux2  X    rev1_error_next
  u_apb.error_hold_reg D rev1_error_next
}

# carrier limit flags
# The stage-9 at-limit flags leave the carrier through one buffer each. Each
# flag flop takes the chain link between two free-running flops under its
# own clock tap.
lappend joins {*}{
  spare_1_03_buf   A    u_carrier.at_high
  spare_1_03_buf   X    rev1_car_at_high
  spare_1_01_a21oi A1   u_regs.car_limits[0]
  spare_1_01_a21oi A2   rev1_limits_clear_n
  spare_1_01_a21oi B1   rev1_car_at_high
  spare_1_01_a21oi Y    rev1_car_limits_next_n0
  spare_1_01_inv   A    rev1_car_limits_next_n0
  spare_1_01_inv   Y    rev1_car_limits_next0
  spare_1_01_flop  D    rev1_car_limits_next0
  spare_1_01_flop  Q    u_regs.car_limits[0]
  spare_1_01_flop  SCD  u_carrier.lim_hi_copy[19]
  u_carrier.lim_lo_copy[18]_reg SCD u_regs.car_limits[0]

  spare_1_02_buf   A    u_carrier.at_low
  spare_1_02_buf   X    rev1_car_at_low
  spare_2_01_a21oi A1   u_regs.car_limits[1]
  spare_2_01_a21oi A2   rev1_limits_clear_n
  spare_2_01_a21oi B1   rev1_car_at_low
  spare_2_01_a21oi Y    rev1_car_limits_next_n1
  spare_2_01_inv   A    rev1_car_limits_next_n1
  spare_2_01_inv   Y    rev1_car_limits_next1
  spare_2_01_flop  D    rev1_car_limits_next1
  spare_2_01_flop  Q    u_regs.car_limits[1]
  spare_2_01_flop  SCD  u_carrier.lim_hi_copy[20]
  u_carrier.lim_lo_copy[19]_reg SCD u_regs.car_limits[1]
}

# base nets and their drivers, as the release 1.2 netlist has them
set base_drivers {
  u_apb.access_write        u_apb.access_write_reg/Q
  _17359_                   _47558_/Y
  _17382_                   _47581_/Y
  net10107                  place10107/X
  _17803_                   _48160_/Y
  _00781_                   _48449_/Y
  _00780_                   _48430_/Y
  _00961_                   _48954_/Y
  u_carrier.at_high         u_carrier.at_high_reg/Q
  u_carrier.at_low          u_carrier.at_low_reg/Q
  u_carrier.lim_hi_copy[19] u_carrier.lim_hi_copy[19]_reg/Q
  u_carrier.lim_hi_copy[20] u_carrier.lim_hi_copy[20]_reg/Q
  spare_1_00_high           spare_1_00_tiehi/L_HI
}

# flag flops and the chain links they take
set flag_flops {
  spare_1_01_flop u_carrier.lim_hi_copy[19]_reg u_carrier.lim_lo_copy[18]_reg
  spare_2_01_flop u_carrier.lim_hi_copy[20]_reg u_carrier.lim_lo_copy[19]_reg
}
