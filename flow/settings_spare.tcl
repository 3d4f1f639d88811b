# Settings of release 1.4 (rancagua_adc_spare): those of release 1.3 (flow/settings_lp.tcl), with
# clusters of spare cells for metal-only fixes
source flow/settings_lp.tcl

# Spare cells
# One of each per cluster, as name, cell and the tie cell of the cluster that holds its inputs. The
# mix follows the cell histogram of release 1.3's netlist (doc/plan.rst): the scan flop is the
# rising-edge one that 12,071 of its 12,251 flops use, one NAND2 gave way to an AND2 (1,135 uses
# against 168) and the AOI22 to an AO32 (3,561 uses, the select and hold gate of the synthesis,
# against 32). The flop's D, scan input and scan enable sit on tie-low, so that it loads a constant
# and stays out of scan; the gates' inputs are shared out between the two ties.
set spare_cells {
  flop       SDFHx1_ASAP7_75t_R  low
  nand2      NAND2x1_ASAP7_75t_R high
  and2       AND2x2_ASAP7_75t_R  high
  nor2_0     NOR2x1_ASAP7_75t_R  low
  nor2_1     NOR2x1_ASAP7_75t_R  low
  inv_0      INVx1_ASAP7_75t_R   high
  inv_1      INVx1_ASAP7_75t_R   low
  ao32       AO32x1_ASAP7_75t_R  high
  oai22      OAI22x1_ASAP7_75t_R low
  xor2       XOR2x1_ASAP7_75t_R  low
  buf        BUFx2_ASAP7_75t_R   high
  buf_strong BUFx12f_ASAP7_75t_R low
}
set spare_tie_cells {high TIEHIx1_ASAP7_75t_R low TIELOx1_ASAP7_75t_R}
# Rows a cluster spans; its cells are shared out among them
set spare_cluster_rows 3

# Reach: every standard cell within spare_reach (Manhattan, centre to centre) of a cluster. A grid
# of tiles puts a cluster at each tile's centre, so the farthest cell of a tile lies half a tile's
# width plus half its height away; the stage requires that sum plus spare_margin, which covers the
# cluster's snap to rows and sites, to stay within the reach.
set spare_reach  20.0
set spare_margin 2.0

# Tiles as columns and rows over each strip of rows beside the macro column: the west strip holds
# the four lanes, two cluster rows a lane; the east strip, with the denser logic of the CIC, FIFO,
# half-bands and ports (2.9 cells a square micron against 2.4), takes a ninth row. Each run of
# full-width rows between the macros takes one cluster in the macro column.
set spare_grids {west 3 8 east 4 9}

# A spare flop hangs on the ungated net after the root gate of the domain that holds most of the
# flops within reach of its cluster, as instance and output pin
set spare_clock_roots {
  adc_clk {u_adc_root_gate.u_icg GCLK}
  dsp_clk {u_dsp_root_gate.u_icg GCLK}
  axi_clk {u_axi_clock_mux.u_nand_out Y}
}
