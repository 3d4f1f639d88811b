# Settings of release 1.3 (rancagua_adc_lp), by stage; the rest are those of flow/settings.tcl,
# with which release 1.1's layout was made

# Scan
# The register port's chain keeps release 1.1's order. A capture leaves the axi domain as a shift
# left it, and the bench checks the AXI4-Lite handshake from the first axi_clk edge after scan_mode
# falls, before any reset: with 1.1's order the response flags come out of a shift as they do in 1.1.
set scan_kept_orders [list axi_clk [setting SCAN_ORDER_REFERENCE ""]]

# Each scan port keeps its chain length of release 1.1, so a tester's program sees the same chains
set scan_length_file [setting SCAN_LENGTH_REFERENCE ""]
if {$scan_length_file ne ""} {
  set handle [open $scan_length_file]
  foreach line [split [read $handle] \n] {
    if {![string match "#*" [string trim $line]]} {
      lappend scan_kept_lengths {*}$line
    }
  }
  close $handle
}
