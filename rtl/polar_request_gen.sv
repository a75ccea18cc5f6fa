// ----------------------------------------------------------------------------
// polar_request_gen.sv : column-segment requests of a triangle, tile by tile
// ----------------------------------------------------------------------------
module polar_request_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        start,
  input  logic [7:0]  triangle,
  input  logic [13:0] length,
  input  logic [15:0] offset,
  input  logic [7:0]  last_row,
  input  logic [7:0]  last_column,
  input  logic        room,
  output logic        busy,
  output logic        request_valid,
  input  logic        request_ready,
  output logic [15:0] request_position,
  output logic [4:0]  request_count,
  output logic [12:0] request_tag
);

  typedef enum logic [1:0] {
    IDLE,
    BAND,
    COLUMNS
  } state_t;

  state_t      state;
  logic [7:0]  band_row;
  logic [7:0]  band_full;
  logic [13:0] band_remaining;
  logic [7:0]  band_columns;
  logic [3:0]  band_last;
  logic [1:0]  tile;
  logic [4:0]  column;
  logic [13:0] column_start;

  logic [7:0]  column_index;
  logic [7:0]  column_height;
  logic [7:0]  row_limit;
  logic [7:0]  rows_below;
  logic [4:0]  count;
  logic [7:0]  tile_left;
  logic        last_in_tile;
  logic        last_tile;
  logic        final_band;
  logic        load;
  logic [10:0] band_sum;
  logic [7:0]  band_span;

  // --------------------------------------------------------------------------
  // Current column
  // --------------------------------------------------------------------------
  assign column_index  = {1'b0, tile, column};
  assign row_limit     = last_row + {7'd0, column_index <= last_column};
  assign column_height = (triangle - column_index < row_limit) ? triangle - column_index : row_limit;
  assign rows_below    = column_height - band_row;
  assign count         = (rows_below > 8'd16) ? 5'd16 : rows_below[4:0];
  assign tile_left     = band_columns - {1'b0, tile, 5'd0};
  assign last_in_tile  = ({3'd0, column} == tile_left - 8'd1) || (column == 5'd31);
  assign last_tile     = tile_left <= 8'd32;
  assign final_band    = band_row + 8'd16 > last_row;
  assign load          = (state == COLUMNS) && room && (!request_valid || request_ready);
  assign busy          = state != IDLE || start;

  // Sum of the 16 row lengths of a band, so the next band finds its first row
  assign band_sum      = 11'({band_full, 4'd0} - 12'd120);
  assign band_span     = (band_remaining < {6'd0, band_full}) ? band_remaining[7:0] : band_full;

  // --------------------------------------------------------------------------
  // Walk
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state          <= IDLE;
      band_row       <= '0;
      band_full      <= '0;
      band_remaining <= '0;
      band_columns   <= '0;
      band_last      <= '0;
      tile           <= '0;
      column         <= '0;
      column_start   <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state          <= BAND;
            band_row       <= '0;
            band_full      <= triangle;
            band_remaining <= length;
          end
        end

        BAND: begin
          if (band_row > last_row) begin
            state <= IDLE;
          end else begin
            state        <= COLUMNS;
            band_columns <= band_span;
            band_last    <= (last_row - band_row > 8'd15) ? 4'd15 : 4'(last_row - band_row);
            tile         <= '0;
            column       <= '0;
            column_start <= '0;
          end
        end

        COLUMNS: begin
          if (load) begin
            column_start <= column_start + {6'd0, column_height};
            column       <= column + 5'd1;
            if (last_in_tile) begin
              column <= '0;
              tile   <= tile + 2'd1;
              if (last_tile) begin
                state          <= BAND;
                band_row       <= band_row + 8'd16;
                band_full      <= band_full - 8'd16;
                band_remaining <= band_remaining - {3'd0, band_sum};
              end
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      request_valid    <= 1'b0;
      request_position <= '0;
      request_count    <= '0;
      request_tag      <= '0;
    end else begin
      if (request_ready) begin
        request_valid <= 1'b0;
      end
      if (load) begin
        request_valid    <= 1'b1;
        request_position <= offset + {2'd0, column_start} + {8'd0, band_row};
        request_count    <= count;
        request_tag      <= {final_band && last_tile, band_last, tile, last_in_tile, column};
      end
    end
  end

endmodule
