// ----------------------------------------------------------------------------
// cdc_fifo.sv : dual-clock FIFO with Gray pointers and reset handshake
// ----------------------------------------------------------------------------
module cdc_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH      = 8,
  parameter bit WRITE_PORT = 0,
  parameter bit READ_PORT  = 0,
  parameter int RESET_BITS = 0
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_peer_rst_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_peer_rst_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS  = ADDR_BITS + 1;
  localparam int DATA_BITS = WIDTH - RESET_BITS;

  typedef logic [PTR_BITS-1:0] pointer_t;

  function automatic pointer_t gray_to_binary(pointer_t gray);
    pointer_t binary;
    binary[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic pointer_t binary_to_gray(pointer_t binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  logic [1:0]       write_state;
  logic             write_enable_next;
  logic             write_clear;
  pointer_t         write_gray;
  pointer_t         write_binary;
  pointer_t         write_fill;
  pointer_t         read_gray_seen;
  logic             write_ready_q;
  logic             write_room;
  logic             push;
  logic [WIDTH-1:0] push_data;

  logic [1:0]       read_state;
  logic             read_enable_next;
  logic             read_clear;
  pointer_t         read_gray;
  pointer_t         read_binary;
  pointer_t         write_gray_seen;
  logic             read_empty;
  logic             available;
  logic             pop;
  logic             load_data;
  logic             read_valid_q;
  logic [WIDTH-1:0] read_entry;

  // ===========================================================================
  // Write side
  // ===========================================================================
  cdc_clear_ctrl u_write_clear (
    .clk         (write_clk),
    .own_rst_n   (write_rst_n),
    .peer_rst_n  (write_peer_rst_n),
    .peer_state  (read_state),
    .state       (write_state),
    .enable_next (write_enable_next),
    .clear       (write_clear)
  );

  // The peer clears its pointer only while this side is closed and ignores
  // these synchronizers, and this side reopens only after the peer has
  // cleared, so their outputs have settled before they are used again.
  for (genvar i = 0; i < PTR_BITS; i++) begin : g_read_pointer_sync
    sync_cell #(.STAGES(2)) u_sync (
      .clk     (write_clk),
      .clear_n (1'b1),
      .d       (read_gray[i]),
      .q       (read_gray_seen[i])
    );
  end

  assign write_binary = gray_to_binary(write_gray);
  assign write_fill   = write_binary - gray_to_binary(read_gray_seen);

  // Handshake gating
  // Ready drops at once on the own reset and right after an edge on the copy
  // of the peer's reset, so no transfer completes once either has asserted.
  assign write_ready = write_ready_q & write_rst_n & write_peer_rst_n;

  if (WRITE_PORT) begin : g_write_port
    logic             pin_valid_q;
    logic             pin_ready_q;
    logic [WIDTH-1:0] pin_data_q;

    // Pin flops
    always_ff @(posedge write_clk) begin
      pin_valid_q <= write_valid;
      pin_ready_q <= write_ready;
      pin_data_q  <= write_data;
    end

    assign push      = pin_valid_q & pin_ready_q;
    assign push_data = pin_data_q;

    // Room check
    // Ready is registered and the beat taken at this edge is pushed one edge
    // later, so room is kept for that beat and for one beyond it.
    assign write_room = ({1'b0, write_fill} + PTR_BITS'(push) + PTR_BITS'(write_ready_q))
                        < (PTR_BITS + 1)'(DEPTH);
  end else begin : g_write_core
    assign push       = write_valid & write_ready;
    assign push_data  = write_data;
    assign write_room = ({1'b0, write_fill} + PTR_BITS'(push)) < (PTR_BITS + 1)'(DEPTH);
  end

  always_ff @(posedge write_clk) begin
    write_ready_q <= write_enable_next & write_room;
  end

  // Write pointer and storage
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_gray <= '0;
    end else if (push) begin
      write_gray <= binary_to_gray(write_binary + 1'b1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (push) begin
      storage[write_binary[ADDR_BITS-1:0]] <= push_data;
    end
  end

  // ===========================================================================
  // Read side
  // ===========================================================================
  cdc_clear_ctrl u_read_clear (
    .clk         (read_clk),
    .own_rst_n   (read_rst_n),
    .peer_rst_n  (read_peer_rst_n),
    .peer_state  (write_state),
    .state       (read_state),
    .enable_next (read_enable_next),
    .clear       (read_clear)
  );

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_write_pointer_sync
    sync_cell #(.STAGES(2)) u_sync (
      .clk     (read_clk),
      .clear_n (1'b1),
      .d       (write_gray[i]),
      .q       (write_gray_seen[i])
    );
  end

  assign read_binary = gray_to_binary(read_gray);
  assign read_empty  = read_gray == write_gray_seen;
  assign available   = read_enable_next & ~read_empty;

  // Handshake gating
  assign read_valid = read_valid_q & read_rst_n & read_peer_rst_n;

  if (READ_PORT) begin : g_read_port
    logic load;

    // The ready pin reaches the output flops through one gate. A beat still
    // shown while a reset holds valid low may be replaced, which drops it, and
    // that reset empties the FIFO anyway.
    assign load      = ~read_valid_q | read_ready;
    assign pop       = load & available;
    assign load_data = load;

    always_ff @(posedge read_clk) begin
      if (!read_enable_next) begin
        read_valid_q <= 1'b0;
      end else if (load) begin
        read_valid_q <= ~read_empty;
      end
    end
  end else begin : g_read_core
    logic take;

    assign take      = read_valid & read_ready;
    assign pop       = available & (~read_valid_q | take);
    assign load_data = pop;

    always_ff @(posedge read_clk) begin
      read_valid_q <= read_enable_next & (pop | (read_valid_q & ~take));
    end
  end

  // Read pointer
  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_gray <= '0;
    end else if (pop) begin
      read_gray <= binary_to_gray(read_binary + 1'b1);
    end
  end

  // Output register
  assign read_entry = storage[read_binary[ADDR_BITS-1:0]];

  if (DATA_BITS > 0) begin : g_data_bits
    logic [DATA_BITS-1:0] read_data_q;

    always_ff @(posedge read_clk) begin
      if (load_data) begin
        read_data_q <= read_entry[DATA_BITS-1:0];
      end
    end

    assign read_data[DATA_BITS-1:0] = read_data_q;
  end

  // Control fields
  // The upper RESET_BITS reset with the read side and load zero when no
  // entry is taken, because a port output register reloads while valid is
  // low and the entry under the read pointer may never have been written.
  if (RESET_BITS > 0) begin : g_reset_bits
    logic [RESET_BITS-1:0] read_control_q;

    always_ff @(posedge read_clk) begin
      if (!read_rst_n) begin
        read_control_q <= '0;
      end else if (load_data) begin
        read_control_q <= available ? read_entry[WIDTH-1:DATA_BITS] : '0;
      end
    end

    assign read_data[WIDTH-1:DATA_BITS] = read_control_q;
  end

endmodule
