// Clock periods of the level in ns, defined by scripts/checks.mk
package clock_periods_pkg;

  // From the level's design file, driven by the benches
  localparam real ADC_PERIOD_NS = `ADC_PERIOD_NS;
  localparam real DSP_PERIOD_NS = `DSP_PERIOD_NS;
  localparam real AXI_PERIOD_NS = `AXI_PERIOD_NS;
  localparam real SCAN_PERIOD_NS = `SCAN_PERIOD_NS;

  // From the specification's limits file of the level
  localparam real SPEC_ADC_PERIOD_NS = `SPEC_ADC_PERIOD_NS;
  localparam real SPEC_DSP_PERIOD_NS = `SPEC_DSP_PERIOD_NS;
  localparam real SPEC_AXI_PERIOD_NS = `SPEC_AXI_PERIOD_NS;
  localparam real SPEC_SCAN_PERIOD_NS = `SPEC_SCAN_PERIOD_NS;

  localparam real MATCH_NS = 0.00005;

  // A bench whose clocks follow one argument cannot see a wrong period in its own results,
  // so each clock that it drives is held against the specification's period. Returns the
  // number of misses.
  function automatic int judge_periods(input string check, input string clocks[$]);
    real driven[string] = '{"adc_clk": ADC_PERIOD_NS, "dsp_clk": DSP_PERIOD_NS, "axi_clk": AXI_PERIOD_NS,
                            "scan_clk": SCAN_PERIOD_NS};
    real specified[string] = '{"adc_clk": SPEC_ADC_PERIOD_NS, "dsp_clk": SPEC_DSP_PERIOD_NS,
                               "axi_clk": SPEC_AXI_PERIOD_NS, "scan_clk": SPEC_SCAN_PERIOD_NS};
    int misses = 0;
    foreach (clocks[index]) begin
      string name = clocks[index];
      if (driven[name] > specified[name] - MATCH_NS && driven[name] < specified[name] + MATCH_NS) begin
        $display("PASS %s %s period: %.4f ns, as specified", check, name, driven[name]);
      end else begin
        $display("FAIL %s %s period: %.4f ns driven, %.4f ns specified", check, name, driven[name], specified[name]);
        misses++;
      end
    end
    return misses;
  endfunction

endpackage
