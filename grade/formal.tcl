# Miter of a grade module against revision 1's, with registers and clock gates cut
yosys -import
source [file dirname [info script]]/../flow/settings.tcl

set module $::env(MODULE)
set params $::env(PARAMS)

read_liberty -lib $slow_lib

# Each side is read and elaborated alone, then renamed. The reader flattens
# the hierarchy, and the clock gate cells stay as black boxes.
foreach side {gold gate} {
  design -reset
  read_liberty -lib $slow_lib
  read_slang -D SYNTHESIS --top $module {*}$params {*}$::env([string toupper $side]_FILES)
  hierarchy -check -top $module
  yosys proc
  opt_clean
  yosys rename $module $side
  design -stash $side
}

design -reset
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate

# Cut every register, so that its state is a free input and its output is its
# next-state function, reset included. The clock gates' enables become outputs
# too, and the gates are then dropped. The proof is thereby combinational over
# every value of every register.
expose -dff -cut gold gate
expose gold/w:*u_gate*.enable gold/w:*u_gate*.test_enable gate/w:*u_gate*.enable gate/w:*u_gate*.test_enable
delete t:sg13g2_slgcp_1
techmap -map [file dirname [info script]]/formal_cut.v t:\$dff t:\$adff t:\$aldff
select -assert-none t:\$*dff* t:\$*latch* t:\$*sr*
opt_clean
setundef -zero

design -stash cut
foreach side {gold gate} {
  design -load cut
  hierarchy -top $side
  techmap
  aigmap
  opt_clean
  write_aiger -map $::env(OUT_DIR)/$side.map $::env(OUT_DIR)/$side.aig
}

design -load cut
miter -equiv -flatten gold gate miter
hierarchy -top miter
tee -o $::env(OUT_DIR)/ports.txt select -list miter/i:* miter/o:*
techmap
aigmap
opt_clean
write_aiger -map $::env(OUT_DIR)/miter.map $::env(OUT_DIR)/miter.aig
design -save miter
