# ==============================================================================
# check_macro_diodes.tcl: a diode beside every SRAM input and every gate that
# an SRAM drives
# ==============================================================================

# MACRO_DB names the database and MACRO_REPORT the list of pins without a
# diode within MACRO_DIODE_REACH (flow/macro_diodes.tcl). The flow's
# settings come from the environment. Exits 1 on any such pin, and on an
# unreadable database or a database without SRAMs.
read_db $::env(MACRO_DB)
source [file join [file dirname [info script]] .. flow macro_diodes.tcl]

set srams 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq $::env(SRAM_MASTER) } {
    incr srams
  }
}
if { $srams == 0 } {
  puts "FAIL macro diodes: no $::env(SRAM_MASTER) in $::env(MACRO_DB)"
  exit 1
}
set missing [check_macro_diodes $::env(MACRO_REPORT)]
if { $missing > 0 } {
  puts "FAIL macro diodes: $missing pins of $srams SRAMs without a diode within $::env(MACRO_DIODE_REACH) um (list in $::env(MACRO_REPORT))"
  exit 1
}
puts "PASS macro diodes: every input of $srams SRAMs and every gate that they drive"
