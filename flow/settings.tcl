# Layout settings of rancagua_adc, by stage

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Design and files
set design_name   [setting DESIGN rancagua_adc]
set netlist_file  [setting NETLIST build/synth/rancagua_adc.v]
set sdc_file      [setting FLOW_SDC constraints/flow.sdc]
set result_dir    [setting RESULT_DIR build/rancagua_adc]
set report_dir    $result_dir/reports

# Kit
if {[setting PLATFORM_DIR ""] eq "" && [setting FLOW_HOME ""] eq ""} {
  error "set FLOW_HOME (or PLATFORM_DIR) to the flow installation that holds the asap7 platform"
}
set platform_dir  [setting PLATFORM_DIR [setting FLOW_HOME ""]/platforms/asap7]
set lib_dir       $platform_dir/lib/NLDM
set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_master  fakeregfile_128x64
set macro_lef     $platform_dir/lef/$macro_master.lef
set macro_lib     $lib_dir/$macro_master.lib
set site_name     asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# Corners: slow SS 0.63 V 100 C for setup, fast FF for hold. The register file has a
# typical view only, read into both corners; the SDC derates it.
set corners {slow fast}
set corner_tag(slow) SS
set corner_tag(fast) FF
set threshold_flavors {LVT RVT SLVT}

# Layers
set signal_layers  M2-M7
set clock_layers   M4-M7
set max_signal_layer M7
set supply_layers  {M8 M9}
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# Floorplan
# FLOORPLAN_START: outline and pins from an earlier layout (scripts/def_floorplan.py)
set floorplan_start [setting FLOORPLAN_START ""]
set target_utilization 0.52
set utilization_tolerance 0.01
set aspect_ratio    1.3
set aspect_tolerance 0.02
set core_margin     2.16
set lanes           {ia ib qa qb}
set macro_column_at 0.40
set macro_halo_x    1.5
set macro_halo_y    1.08
set table_macro_pattern      {u_tuning_correction_%s[./]}
set statistics_macro_pattern {u_code_statistics_%s[./]}
set table_orientation      R0
set statistics_orientation MY
set tap_distance    25
set pin_edge_margin 2.0
set mid_group_height 22.0

# Power grid
set rail_width   0.018
set strap_width  0.64
set strap_pitch  20.0
set strap_split  1
set strap_offset 5.0
set ring_width   0.4
set ring_spacing 0.2
set ring_offset  0.6
set macro_strap_width  0.8
set macro_strap_pitch  4.0
set macro_strap_offset 1.0
set max_strap_spacing  30.0

# Scan
set scan_chain_count 16
set scan_domains {adc_clk dsp_clk axi_clk}
set scan_excluded_instances {^u_adc_clock_controller[./] ^u_dsp_clock_controller[./]}
set scan_port_prefix {scan_in scan_out}
set scan_enable_port scan_en
set scan_enable_fanout 24
# Domains whose one chain keeps the order of an earlier layout, as domain and file (empty: none)
set scan_kept_orders {}
# Chain lengths by scan port that the stitch must give (empty: equal shares in each domain)
set scan_kept_lengths {}
set port_cell_ports {cnv_dither_* agc_*}
# Synchronizer stages take the SLVT scan twin: its regeneration constant at SS is half that of
# RVT (11 ps against 22.5 ps), which the upset rates of plan.rst need on adc_clk.
set synchronizer_flops {
  {^u_counter_capture_[a-z]+\.count_(falling|resolved)\\?\[}
  {_sync\.stage\\?\[}
  {^u_[a-z]+_reset_sync\.reset_stage\\?\[}
}
# The reset synchronizers' first flops keep their asynchronous set, so they stay plain flops
set reset_release_flops {
  {^u_[a-z]+_reset_sync\.hold_stage\\?\[}
}
set port_cell_region_width 8.0
# Capture fence width (0: none) and the capture flops of a lane, %s for the lane
set capture_fence_width 0
set capture_flops {}

# Placement
set place_density 0.62
set max_fanout    24

# Clock tree
set clock_buffers     {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_wire_layer  M5
set clock_max_skew    60
set insertion_limit   350
set insertion_budget_func 270
set skew_limit        80
set fast_domains      {adc_clk dsp_clk}
# Clock gates taken off the tree and clocked from the net ahead of it (empty: none)
set direct_clock_gates {}
# Other clock pins treated alike, as instance and pin
set direct_clock_pins {}
# A port branch takes the registers of port_cell_ports and of port_branch_registers off the
# tree of port_branch_root's output (empty: no branch)
set port_branch_root  ""
set port_branch_registers {}
set port_branch_buffer BUFx16f_ASAP7_75t_SL
set port_branch_leaf_buffer BUFx12f_ASAP7_75t_SL
set port_branch_capture_leaves 6
set port_branch_capture_buffer ""
set port_branch_capture_leaf_buffer BUFx12f_ASAP7_75t_SL
# Clock gates given another size before the tree, as instance and cell
set clock_gate_masters {}
set port_branch_output_leaves 2

# Routing and repair
set hold_margin   10
set setup_margin  0
# Fill of every threshold flavour, since the placer fills each implant region with its own
set fill_cells {}
foreach flavour {R L SL} {
  foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${master}_ASAP7_75t_$flavour
  }
}
set extraction_rules $platform_dir/rcx_patterns.rules

# Spare cells
# Instances whose names match spare_pattern are spare cells for metal-only fixes. This one setting
# keeps them out of the scan stitch and of the floorplan and scan check. A layout without spares
# leaves spare_cells empty; the spare stage (flow/spares.tcl) then stops.
set spare_pattern {^spare_}
set spare_cells {}

# Speed grades
# A grade's own file changes the settings above for its layout (FLOW_GRADE=1g4: the 1.4 GHz grade).
set flow_grade [setting FLOW_GRADE ""]
if {$flow_grade ne ""} {
  source flow/settings_$flow_grade.tcl
}
