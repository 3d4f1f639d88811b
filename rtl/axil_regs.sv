// AXI4-Lite register port, one access at a time.
// The two dsp registers sit here on the dsp clock and are written and read synchronously, because
// every axi_clk edge is also a dsp_clk edge. Every mapped address from 0x100 up is passed to the
// access bridge and answered when the bridge answers. Unmapped addresses, partial write strobes,
// accesses that meet a domain in reset and bridge aborts all complete with SLVERR.
module axil_regs (
  input  logic        clk,
  input  logic        reset,

  // AXI4-Lite slave
  input  logic [13:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [13:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // dsp registers
  input  logic        dsp_clk,
  input  logic        dsp_reset,
  output logic        dsp_run,
  input  logic        dsp_stopped,
  input  logic        stream_overflow,
  input  logic [15:0] drop_count,
  output logic        clear_overflow,

  // Access bridge
  input  logic        bridge_down,
  output logic        bridge_request,
  output logic        bridge_write,
  output logic [13:2] bridge_address,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_response,
  input  logic        bridge_error,
  input  logic [31:0] bridge_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE      = 3'd0,
    ACCEPT    = 3'd1,
    DECODE    = 3'd2,
    BRIDGE    = 3'd3,
    RESPOND   = 3'd4
  } state_t;

  state_t      state;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        access_write;
  logic [13:2] access_address;
  logic [31:0] access_wdata;
  logic        access_strobe_ok;
  logic        write_accept;
  logic        read_accept;

  logic        is_dsp_control;
  logic        is_dsp_status;
  logic        is_adc;

  logic        dsp_write;
  logic        dsp_write_control;
  logic        dsp_write_status;
  logic        dsp_write_seen;
  logic        unused_address_bits;

  // Byte lanes within a word are not decoded
  assign unused_address_bits = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0]};

  // Handshake
  // READY is registered because the port budget leaves no room for a path from VALID to READY
  // inside one cycle. VALID must then still be up on the edge after READY, as AXI demands.
  assign write_accept = awready_q && s_axil_awvalid && s_axil_wvalid;
  assign read_accept = arready_q && s_axil_arvalid;

  // Held low from the first cycle of a synchronized reset, not only from the edge after it
  assign s_axil_awready = awready_q && !reset;
  assign s_axil_wready = wready_q && !reset;
  assign s_axil_arready = arready_q && !reset;
  assign s_axil_bvalid = bvalid_q && !reset;
  assign s_axil_rvalid = rvalid_q && !reset;

  // Address decode
  assign is_dsp_control = (access_address == 12'h000);
  assign is_dsp_status = (access_address == 12'h001);
  assign is_adc = (access_address[13:4] == 10'h010) || (access_address[13:12] == 2'b01)
               || (access_address[13:12] == 2'b10);

  always_ff @(posedge clk) begin
    bridge_request <= 1'b0;
    dsp_write <= 1'b0;

    if (reset) begin
      state <= IDLE;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      s_axil_bresp <= OKAY;
      s_axil_rresp <= OKAY;
    end else begin
      case (state)
        // A write goes first once its address is up, even while its data is still to come, so
        // that a read presented with it always sees the written value
        IDLE: begin
          if (s_axil_awvalid && s_axil_wvalid) begin
            state <= ACCEPT;
            awready_q <= 1'b1;
            wready_q <= 1'b1;
          end else if (s_axil_arvalid && !s_axil_awvalid) begin
            state <= ACCEPT;
            arready_q <= 1'b1;
          end
        end

        ACCEPT: begin
          awready_q <= 1'b0;
          wready_q <= 1'b0;
          arready_q <= 1'b0;
          if (write_accept) begin
            state <= DECODE;
            access_write <= 1'b1;
            access_address <= s_axil_awaddr[13:2];
            access_wdata <= s_axil_wdata;
            access_strobe_ok <= (s_axil_wstrb == 4'b1111);
          end else if (read_accept) begin
            state <= DECODE;
            access_write <= 1'b0;
            access_address <= s_axil_araddr[13:2];
            access_strobe_ok <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end

        DECODE: begin
          s_axil_rdata <= 32'd0;
          s_axil_bresp <= SLVERR;
          s_axil_rresp <= SLVERR;
          if (!access_strobe_ok) begin
            state <= RESPOND;
          end else if ((is_dsp_control || is_dsp_status) && !dsp_reset) begin
            state <= RESPOND;
            s_axil_bresp <= OKAY;
            s_axil_rresp <= OKAY;
            if (access_write) begin
              dsp_write <= 1'b1;
              dsp_write_control <= is_dsp_control;
              dsp_write_status <= is_dsp_status;
            end else if (is_dsp_control) begin
              s_axil_rdata <= {31'd0, dsp_run};
            end else begin
              s_axil_rdata <= {drop_count, 14'd0, stream_overflow, dsp_stopped};
            end
          end else if (is_adc && !bridge_down) begin
            state <= BRIDGE;
            bridge_request <= 1'b1;
          end else begin
            state <= RESPOND;
          end
        end

        BRIDGE: begin
          if (bridge_response) begin
            state <= RESPOND;
            s_axil_bresp <= bridge_error ? SLVERR : OKAY;
            s_axil_rresp <= bridge_error ? SLVERR : OKAY;
            s_axil_rdata <= (bridge_error || access_write) ? 32'd0 : bridge_rdata;
          end
        end

        RESPOND: begin
          if (access_write) begin
            if (!bvalid_q) begin
              bvalid_q <= 1'b1;
            end else if (s_axil_bready) begin
              bvalid_q <= 1'b0;
              state <= IDLE;
            end
          end else begin
            if (!rvalid_q) begin
              rvalid_q <= 1'b1;
            end else if (s_axil_rready) begin
              rvalid_q <= 1'b0;
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign bridge_write = access_write;
  assign bridge_address = access_address;
  assign bridge_wdata = access_wdata;

  // dsp side of a register write
  // A write strobe lasts one axi cycle, which is two dsp cycles, so it is taken on its first dsp
  // edge only. A W1C would otherwise also clear an overflow that set between the two edges.
  always_ff @(posedge dsp_clk) begin
    dsp_write_seen <= dsp_write;
  end

  always_ff @(posedge dsp_clk) begin
    clear_overflow <= 1'b0;
    if (dsp_reset) begin
      dsp_run <= 1'b0;
    end else if (dsp_write && !dsp_write_seen) begin
      if (dsp_write_control) begin
        dsp_run <= access_wdata[0];
      end
      clear_overflow <= dsp_write_status && access_wdata[1];
    end
  end

endmodule
