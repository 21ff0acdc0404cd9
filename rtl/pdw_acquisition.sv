// Background candidate scan of acquiring tracks through the stagger SRAM.
module pdw_acquisition #(
  parameter int TRACKS = 12
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // TRACKS
  input  logic [TRACKS-1:0]        pending,
  input  logic [TRACKS-1:0]        acquiring,
  input  logic [TRACKS-1:0]        restart,
  input  logic [TRACKS-1:0][39:0]  candidate_time,
  input  logic [TRACKS-1:0][7:0]   candidate_mask,
  input  logic [TRACKS-1:0][2:0]   length,
  input  logic [TRACKS-1:0]        bank_in_use,
  output logic [TRACKS-1:0]        pending_first,
  input  logic [23:0]              selected_tolerance,
  input  logic [39:0]              selected_last_time,

  // MATCHER
  input  logic                     select_phase,
  input  logic                     retire,

  // STAGGER PORT
  output logic                     read_request,
  output logic [7:0]               read_address,
  input  logic                     read_grant,
  input  logic [31:0]              stagger_data,

  // RESULT
  output logic [TRACKS-1:0]        done,
  output logic [TRACKS-1:0]        ending,      // the scan's track, in the last cycle of the scan
  output logic                     lock,
  output logic [7:0]               result_mask,
  output logic [2:0]               result_slot,
  output logic [39:0]              result_time,
  output logic [39:0]              result_window,
  output logic [23:0]              result_tolerance
);

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    LOCK_READ,
    LOCK_WAIT,
    DONE
  } engine_state_t;

  engine_state_t state;

  logic [3:0]  track;
  logic [39:0] spacing;
  logic [39:0] last_held;
  logic [23:0] tolerance_held;
  logic [7:0]  remaining;
  logic [7:0]  new_mask;
  logic [2:0]  length_held;
  logic        bank_held;
  logic [2:0]  lock_slot;
  logic        issued;          // read data on the SRAM output
  logic        captured;        // read data in stagger_data
  logic [2:0]  issued_slot;
  logic [2:0]  captured_slot;

  // TRACK CHOICE
  logic [3:0]        pending_index;

  always_comb begin
    pending_index = 4'd0;
    for (int index = 0; index < TRACKS; index++) begin
      pending_first[index] = pending[index] && (pending & TRACKS'((1 << index) - 1)) == '0;
    end
    for (int index = 0; index < TRACKS; index++) begin
      pending_index = pending_index | (pending_first[index] ? 4'(index) : 4'd0);
    end
  end

  logic [39:0] chosen_time;
  logic [7:0]  chosen_mask;
  logic [2:0]  chosen_length;
  logic        chosen_bank;

  always_comb begin
    chosen_time = 40'd0;
    chosen_mask = 8'd0;
    chosen_length = 3'd0;
    chosen_bank = 1'b0;
    for (int index = 0; index < TRACKS; index++) begin
      if (pending_first[index]) begin
        chosen_time = chosen_time | candidate_time[index];
        chosen_mask = chosen_mask | candidate_mask[index];
        chosen_length = chosen_length | length[index];
        chosen_bank = chosen_bank | bank_in_use[index];
      end
    end
  end

  // CANCEL
  logic [TRACKS-1:0] track_onehot;
  logic              cancel;

  always_comb begin
    track_onehot = '0;
    for (int index = 0; index < TRACKS; index++) begin
      track_onehot[index] = track == 4'(index);
    end
  end

  assign cancel = (track_onehot & (restart | ~acquiring)) != '0;

  // SLOT ARITHMETIC
  logic [2:0] scan_slot;
  logic [7:0] full_mask;
  logic [2:0] following_slot;
  logic [3:0] new_count;
  logic [2:0] single_slot;

  always_comb begin
    scan_slot = 3'd0;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (remaining[bit_index]) begin
        scan_slot = 3'(bit_index);
      end
    end
  end

  always_comb begin
    full_mask = 8'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      full_mask[bit_index] = bit_index <= int'(length_held);
    end
  end

  assign following_slot = (captured_slot >= length_held) ? 3'd0 : captured_slot + 3'd1;

  always_comb begin
    new_count = 4'd0;
    single_slot = 3'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      new_count = new_count + {3'd0, new_mask[bit_index]};
      if (new_mask[bit_index]) begin
        single_slot = 3'(bit_index);
      end
    end
  end

  // SPACING CHECK
  logic [41:0] spacing_error;
  logic        spacing_fits;

  assign spacing_error = {2'd0, spacing} - {10'd0, stagger_data} + {18'd0, tolerance_held};
  assign spacing_fits = !spacing_error[41] && spacing_error[40:0] <= {16'd0, tolerance_held, 1'b0};

  // READ REQUEST
  assign read_request = (state == SCAN && remaining != 8'd0) || state == LOCK_READ;
  assign read_address = {track, bank_held, (state == LOCK_READ) ? lock_slot : scan_slot};

  // ENGINE
  logic start;
  logic finish;

  // A scan starts only outside the select cycle, in which the operand muxes serve the matcher
  assign start = state == IDLE && pending != '0 && !select_phase;
  assign finish = state == DONE && !retire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      track <= 4'd0;
      remaining <= 8'd0;
      new_mask <= 8'd0;
      issued <= 1'b0;
      captured <= 1'b0;
      issued_slot <= 3'd0;
      captured_slot <= 3'd0;
      lock_slot <= 3'd0;
      lock <= 1'b0;
      result_window <= 40'd0;
    end else begin
      issued <= read_request && read_grant;
      issued_slot <= read_address[2:0];
      captured <= issued && !start;
      captured_slot <= issued_slot;

      if (state != IDLE && (cancel || finish)) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              state <= SCAN;
              track <= pending_index;
              remaining <= chosen_mask;
              new_mask <= 8'd0;
            end
          end
          SCAN: begin
            if (read_grant) begin
              remaining[scan_slot] <= 1'b0;
            end
            if (captured && spacing_fits) begin
              new_mask[following_slot] <= 1'b1;
            end
            if (remaining == 8'd0 && !issued && !captured) begin
              state <= engine_state_t'((new_count == 4'd1) ? LOCK_READ : DONE);
              lock <= 1'b0;
              lock_slot <= single_slot;
            end
          end
          LOCK_READ: begin
            if (read_grant) begin
              state <= LOCK_WAIT;
            end
          end
          LOCK_WAIT: begin
            if (captured) begin
              state <= DONE;
              lock <= 1'b1;
              result_window <= result_time + {8'd0, stagger_data} + {16'd0, tolerance_held};
            end
          end
          default: ;
        endcase
      end
    end
  end

  // Operands are copied when a scan starts, so later writes to the track do not disturb it. The
  // spacing is subtracted in the cycle after, well before the first read data can arrive, and a
  // read left in flight by a cancelled scan is dropped at the start.
  always_ff @(posedge clk) begin
    spacing <= result_time - last_held;
    if (start) begin
      result_time <= chosen_time;
      last_held <= selected_last_time;
      tolerance_held <= selected_tolerance;
      length_held <= chosen_length;
      bank_held <= chosen_bank;
    end
  end

  // RESULT
  assign done = (finish && !cancel) ? track_onehot : '0;
  assign ending = (state == DONE) ? track_onehot : '0;
  assign result_slot = lock_slot;
  assign result_tolerance = tolerance_held;
  assign result_mask = (new_count == 4'd0) ? full_mask : new_mask;

endmodule
