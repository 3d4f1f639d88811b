// Bench of the sign-off runs on the final netlist, ended at the close of the power window
`timescale 1ns/1ps

module power_top;

  rancagua_adc_tb bench ();

  // Memories start with random words, as the registers do. Unknown words would hold the
  // datapath behind the tables at X and hide its toggles from the activity.
`define FILL_MEMORY(macro) \
    for (int entry = 0; entry < 128; entry++) macro.memory[entry] = {$urandom, $urandom}; \
    macro.rdata_out = {$urandom, $urandom};

  initial begin
    `FILL_MEMORY(bench.dut.\u_tuning_correction_ia.u_table.u_macro )
    `FILL_MEMORY(bench.dut.\u_tuning_correction_ib.u_table.u_macro )
    `FILL_MEMORY(bench.dut.\u_tuning_correction_qa.u_table.u_macro )
    `FILL_MEMORY(bench.dut.\u_tuning_correction_qb.u_table.u_macro )
    `FILL_MEMORY(bench.dut.\u_code_statistics_ia.u_statistics.u_macro )
    `FILL_MEMORY(bench.dut.\u_code_statistics_ib.u_statistics.u_macro )
    `FILL_MEMORY(bench.dut.\u_code_statistics_qa.u_statistics.u_macro )
    `FILL_MEMORY(bench.dut.\u_code_statistics_qb.u_statistics.u_macro )
  end

  initial begin
    real window_end_ns;
    if ($value$plusargs("window_end_ns=%f", window_end_ns)) begin
      #(window_end_ns);
      $display("POWER window closed at %.3f ns", $realtime);
      $finish;
    end else begin
      $display("FAIL idle-ratio: no +window_end_ns given to the power run");
      $finish;
    end
  end

endmodule
