// Asynchronous FIFO of decimated samples from the adc domain to the dsp domain
//
// Eight 38-bit words with 4-bit Gray pointers, each pointer bit crossing through its own
// synchronizer (Metastability in Silicon, Gray coding of counters). A reset of either
// side runs one joint sequence: the reader stops and raises its request, the writer
// clears its pointer and acknowledges, the reader is released first and the writer
// follows, so a pointer never changes while the other side is using it. The storage
// stays on the write clock, so it keeps running while the adc root gate is closed.

module sample_fifo (
  input  logic        wr_clk,
  input  logic        wr_reset,
  input  logic [37:0] wr_data,
  input  logic        wr_valid,
  output logic        wr_overflow,
  input  logic        rd_clk,
  input  logic        rd_reset,
  output logic [37:0] rd_data,
  output logic        rd_valid
);

  localparam int DEPTH = 8;
  localparam int ADDRESS_WIDTH = 3;
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;
  localparam int GUARD_CYCLES = 12;

  logic [37:0] storage [DEPTH];

  // Write side
  logic [POINTER_WIDTH-1:0] write_binary;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] write_binary_next;
  logic [POINTER_WIDTH-1:0] read_gray_synced;
  logic                     writer_request;
  logic                     writer_acknowledge;
  logic                     reader_request_synced;
  logic                     writer_active;
  logic                     full;
  logic                     write_enable;

  // Read side
  logic [POINTER_WIDTH-1:0] read_binary;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_binary_next;
  logic [POINTER_WIDTH-1:0] write_gray_synced;
  logic                     reader_request;
  logic                     writer_request_synced;
  logic                     writer_acknowledge_synced;
  logic                     reader_cause;
  logic [3:0]               guard_count;
  logic                     reader_active;
  logic                     empty;
  logic                     read_enable;

  // Pointer crossings
  for (genvar b = 0; b < POINTER_WIDTH; b++) begin : g_pointer_sync
    sync_bit u_write_pointer_sync (
      .clk (rd_clk),
      .d   (write_gray[b]),
      .q   (write_gray_synced[b])
    );

    sync_bit u_read_pointer_sync (
      .clk (wr_clk),
      .d   (read_gray[b]),
      .q   (read_gray_synced[b])
    );
  end

  // Handshake crossings
  sync_bit u_reader_request_sync (
    .clk (wr_clk),
    .d   (reader_request),
    .q   (reader_request_synced)
  );

  sync_bit u_writer_request_sync (
    .clk (rd_clk),
    .d   (writer_request),
    .q   (writer_request_synced)
  );

  sync_bit u_writer_acknowledge_sync (
    .clk (rd_clk),
    .d   (writer_acknowledge),
    .q   (writer_acknowledge_synced)
  );

  // Writer reset handshake
  // A writer reset only raises the request. The pointer is cleared once the reader is
  // seen in reset, and the writer leaves reset only after the reader has left it.
  always_ff @(posedge wr_clk) begin
    writer_request <= wr_reset | (writer_request & ~writer_acknowledge);
    writer_acknowledge <= reader_request_synced
                        | (writer_acknowledge & (wr_reset | writer_request));
  end

  assign writer_active = ~wr_reset & ~writer_request & ~writer_acknowledge & ~reader_request_synced;

  // Write pointer and storage
  assign full = write_gray == {~read_gray_synced[POINTER_WIDTH-1:POINTER_WIDTH-2],
                               read_gray_synced[POINTER_WIDTH-3:0]};
  assign write_enable = writer_active & wr_valid & ~full;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (reader_request_synced) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write_enable) begin
      storage[write_binary[ADDRESS_WIDTH-1:0]] <= wr_data;
    end
  end

  always_ff @(posedge wr_clk) begin
    wr_overflow <= writer_active & wr_valid & full;
  end

  // Reader reset handshake
  // The reader holds its request for at least GUARD_CYCLES after the last cause. The writer
  // reacts within four write cycles and its acknowledge needs three read cycles to return,
  // so an acknowledge seen after the guard belongs to this request, never to an earlier
  // one, and the cleared write pointer has settled through its synchronizers. This holds
  // for any write clock up to the read clock's period.
  assign reader_cause = rd_reset | writer_request_synced;

  always_ff @(posedge rd_clk) begin
    if (reader_cause) begin
      reader_request <= 1'b1;
      guard_count <= '0;
    end else if (reader_request) begin
      if (guard_count != 4'(GUARD_CYCLES)) begin
        guard_count <= guard_count + 1'b1;
      end else if (writer_acknowledge_synced) begin
        reader_request <= 1'b0;
      end
    end
  end

  assign reader_active = ~reader_cause & ~reader_request;

  // Read pointer
  // The pointer is cleared one cycle after the request rises, so the writer always sees
  // the request before any bit of the clearing pointer.
  assign empty = read_gray == write_gray_synced;
  assign read_enable = reader_active & ~empty;
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (reader_request) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  always_ff @(posedge rd_clk) begin
    rd_valid <= read_enable;
    if (read_enable) begin
      rd_data <= storage[read_binary[ADDRESS_WIDTH-1:0]];
    end
  end

endmodule
