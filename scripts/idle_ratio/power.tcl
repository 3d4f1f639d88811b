# Standard-cell power of one run's activity on the final netlist, typical corner

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach liberty $::env(POWER_LIBS) {
  read_liberty $liberty
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(DESIGN)

# The layout's SDC names the slow library in set_driving_cell, so a copy names the typical one
set sdc_file [open $::env(POWER_SDC)]
set sdc_text [regsub -all {_SS_nldm_} [read $sdc_file] {_TT_nldm_}]
close $sdc_file
set typical_sdc [file join [file dirname $::env(POWER_REPORT)] typical.sdc]
set sdc_file [open $typical_sdc w]
puts -nonewline $sdc_file $sdc_text
close $sdc_file
read_sdc $typical_sdc

read_spef $::env(POWER_SPEF)
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

report_power -digits 6 > $::env(POWER_REPORT)
