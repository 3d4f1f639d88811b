diff -ruN a/rtl/rancagua_adc.sv b/rtl/rancagua_adc.sv
--- a/rtl/rancagua_adc.sv
+++ b/rtl/rancagua_adc.sv
@@ -17,6 +17,7 @@
   output logic [3:0]  cnv_dither_b,
   output logic [15:0] agc_i,
   output logic [15:0] agc_q,
+  output logic        agc_valid,
   input  logic        dsp_clk,
   input  logic        dsp_rst_n,
   output logic [31:0] m_axis_tdata,
@@ -119,6 +120,7 @@
   logic [15:0]             average_q;
   logic                    average_valid_i;
   logic                    average_valid_q;
+  logic                    agc_valid_out;
   logic                    delta_valid_i;
   logic                    delta_valid_q;
 
@@ -523,6 +525,19 @@
     .agc           (agc_q)
   );
 
+  // Gain-control valid flag
+  // It sits at the stage of the agc_* registers and takes the same valid bits and reset,
+  // so it is 1 exactly in the cycles in which both averages carry a valid sample.
+  always_ff @(posedge adc_gclk) begin
+    if (adc_reset) begin
+      agc_valid_out <= 1'b0;
+    end else begin
+      agc_valid_out <= average_valid_i && average_valid_q;
+    end
+  end
+
+  assign agc_valid = agc_valid_out;
+
   // Statistics
   code_statistics u_code_statistics_ia (
     .clk           (adc_gclk),
