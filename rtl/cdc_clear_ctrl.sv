// ----------------------------------------------------------------------------
// cdc_clear_ctrl.sv : pointer clear handshake for one FIFO side
// ----------------------------------------------------------------------------
module cdc_clear_ctrl (
  input  logic       clk,
  input  logic       own_rst_n,
  input  logic       peer_rst_n,
  input  logic [1:0] peer_state,
  output logic [1:0] state,
  output logic       enable_next,
  output logic       clear
);

  // State codes form a Gray cycle, so the peer never samples two changing
  // bits. Bit 0 set: closed, pointer frozen. Bit 1 set: pointer cleared.
  localparam logic [1:0] OPEN    = 2'b00;
  localparam logic [1:0] CLOSING = 2'b01;
  localparam logic [1:0] CLEARED = 2'b11;
  localparam logic [1:0] OPENING = 2'b10;

  localparam logic [3:0] QUIET_CYCLES = 4'd12;
  localparam int         HOLD_CYCLES  = 10;

  logic                   close_request;
  logic [HOLD_CYCLES-1:0] own_held;
  logic [3:0]             quiet_count;
  logic [1:0]             peer_seen;
  logic [1:0]             state_next;

  // ---------------------------------------------------------------------------
  // Close request
  // ---------------------------------------------------------------------------
  // Registered first, because the own reset asserts asynchronously and the
  // state bits must never see it inside their setup window.
  always_ff @(posedge clk) begin
    close_request <= ~(own_rst_n & peer_rst_n);
  end

  // ---------------------------------------------------------------------------
  // Own reset held
  // ---------------------------------------------------------------------------
  // A shift register, not a counter, so it is known after a long reset even
  // in a four-state simulation that starts unknown. It also clears while the
  // close request is low: a reset asserting right at an edge may be taken as
  // released by the close request and as held here, and the count must then
  // restart with the state machine.
  always_ff @(posedge clk) begin
    if (own_rst_n || !close_request) begin
      own_held <= '0;
    end else begin
      own_held <= {own_held[HOLD_CYCLES-2:0], 1'b1};
    end
  end

  // ---------------------------------------------------------------------------
  // Quiet time after a close request
  // ---------------------------------------------------------------------------
  // A reset that ends while this side is opening may still be on its way to
  // the peer, whose copy lags by up to three of its edges. If the peer was
  // open, it answers with a new clear, which arrives here about eight cycles
  // after the request (copy, request and state flops there, synchronizer
  // here). Transfers wait twelve cycles, so no beat is taken that this clear
  // would drop.
  always_ff @(posedge clk) begin
    if (close_request) begin
      quiet_count <= '0;
    end else if (quiet_count != QUIET_CYCLES) begin
      quiet_count <= quiet_count + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Peer state synchronizers
  // ---------------------------------------------------------------------------
  sync_cell #(.STAGES(2)) u_peer_closed_sync (
    .clk     (clk),
    .clear_n (1'b1),
    .d       (peer_state[0]),
    .q       (peer_seen[0])
  );

  sync_cell #(.STAGES(2)) u_peer_cleared_sync (
    .clk     (clk),
    .clear_n (1'b1),
    .d       (peer_state[1]),
    .q       (peer_seen[1])
  );

  // ---------------------------------------------------------------------------
  // State update
  // ---------------------------------------------------------------------------
  // A side leaves a state only on a peer state that the peer can have reached
  // after this side entered it, so a late view never releases a step early.
  // Opening never returns to cleared: a new close request is served from open,
  // because the peer may already have opened on the opening state.
  always_comb begin
    state_next = state;
    case (state)
      OPEN: begin
        if (close_request || peer_seen[0]) begin
          state_next = CLOSING;
        end
      end
      CLEARED: begin
        if (!close_request && peer_seen[1]) begin
          state_next = OPENING;
        end
      end
      OPENING: begin
        if (peer_seen != CLEARED) begin
          state_next = OPEN;
        end
      end
      // closing
      default: begin
        if (peer_seen[0]) begin
          state_next = CLEARED;
        end else begin
          state_next = CLOSING;
        end
      end
    endcase

    // Held-reset load
    // After HOLD_CYCLES edges of own reset the peer has its close request and
    // this side is closing, cleared, or opening towards a cleared peer, so the
    // load is one Gray step. It gives the state a known value after power-up.
    if (own_held[HOLD_CYCLES-1]) begin
      state_next = CLEARED;
    end
  end

  // Transfers need the open state, a quiet request and an open peer. Opening
  // under a request or towards a closing peer passes through open without a
  // transfer, because a beat taken there would be dropped by the next clear.
  assign enable_next = (state_next == OPEN) && !close_request && (quiet_count == QUIET_CYCLES)
                       && !peer_seen[0];

  always_ff @(posedge clk) begin
    state <= state_next;
  end

  // Pointer cleared on leaving closing, and held at zero until open
  assign clear = state[1] | (state[0] & peer_seen[0]);

endmodule
