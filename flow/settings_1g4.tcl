# Settings of the 1.4 GHz grade, by stage; the rest are those of flow/settings.tcl

# Power grid
# The grade draws more current through the same supply pins, so a second M9 pair stands
# between each two pairs of release 1.1, which keep their places.
set strap_split 2

# Placement
# The converter's capture flops and their input buffers are fenced at the counter pins of
# their lane, so that the input path stays short.
set capture_fence_width 4.0
set capture_flops {^u_counter_capture_%s\.count_falling}

# Clock tree
# The capture and output flops take a short branch of their own from the adc root gate: at
# 714.2 ps the outputs need their clock well ahead of the rest of the domain, and sign-off holds
# every converter-side port register within 35.7 ps of the domain's mean arrival. The capture
# flops, whose falling edge comes later, get stronger leaves behind a buffer of their own, and
# the root gate is the largest size, so that it drives the tree's top and both branches.
set port_branch_root {u_adc_root_gate.u_icg}
set port_branch_registers {{^u_counter_capture_[a-z]+\.count_falling}}
set port_branch_capture_buffer BUFx16f_ASAP7_75t_SL
set port_branch_capture_leaf_buffer BUFx16f_ASAP7_75t_SL
set clock_gate_masters {u_adc_root_gate.u_icg ICGx8DC_ASAP7_75t_SL}
# The pulse and root gates of both fast domains hang straight on the net ahead of them
set direct_clock_gates {
  u_adc_clock_controller.u_pulse_gate.u_icg u_adc_root_gate.u_icg
  u_dsp_clock_controller.u_pulse_gate.u_icg u_dsp_root_gate.u_icg
}
# In shift, scan_clk reaches the dsp clock switch straight from its root buffer, so the dsp
# registers do not wait for the adc tree and the mean arrival that the outputs' hold counts from stays low
set direct_clock_pins {u_dsp_clock_controller.u_clock_switch.u_nand_b A}
