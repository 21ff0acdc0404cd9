// Descriptor queue from clk_env to clk_pri on four two-port SRAMs.
module pdw_queue (
  input  logic         clk_env,
  input  logic         env_rst_n,
  input  logic         write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] write_data,      // bit 126 is replaced by the queue-lost flag
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         drop,
  input  logic         pri_in_reset,
  input  logic         clk_pri,
  input  logic         pri_rst_n,
  output logic         head_valid,
  output logic [127:0] head_data,
  input  logic         head_take,
  output logic         next_valid,      // the descriptor that the head's pop brings up
  output logic [127:0] next_data,
  output logic         empty,
  output logic         rest_empty,      // nothing is queued or in flight behind the head
  input  logic         scan_en
);

  function automatic logic [8:0] to_gray(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [8:0]   pop_gray;
  logic [127:0] read_data;

  // WRITE SIDE
  logic [8:0]   write_pointer;
  logic [8:0]   write_gray;
  logic [8:0]   pop_gray_env;
  logic         full;
  logic         write_accepted;
  logic         write_dropped;
  logic         queue_lost;
  logic [127:0] stored_data;

  pdw_synchronizer #(
    .WIDTH  (9),
    .STAGES (2)
  ) u_sync_pop_pointer (
    .clk      (clk_env),
    .rst_n    (env_rst_n),
    .data_in  (pop_gray),
    .data_out (pop_gray_env)
  );

  assign full = write_gray == {~pop_gray_env[8:7], pop_gray_env[6:0]};
  // The clk_pri side is cleared by its own reset at once, but this side only on the edge that sets
  // pri_in_reset. From that edge the write and the drop count are masked by the level itself, since
  // the registers behind them are still being cleared and the pop pointer seen here may be torn.
  assign write_accepted = write & ~full & ~pri_in_reset;
  assign drop = write_dropped & ~pri_in_reset;
  assign stored_data = {write_data[127], queue_lost, write_data[125:0]};

  always_ff @(posedge clk_env or negedge env_rst_n) begin
    if (!env_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      queue_lost <= 1'b0;
      write_dropped <= 1'b0;
    end else begin
      write_dropped <= write & full;
      if (write_accepted) begin
        write_pointer <= write_pointer + 9'd1;
        write_gray <= to_gray(write_pointer + 9'd1);
        queue_lost <= 1'b0;
      end else if (write) begin
        queue_lost <= 1'b1;
      end
    end
  end

  // MEMORIES
  logic       read;
  logic [7:0] read_address;

  pdw_sram_2p u_queue_ram0 (
    .write_clk     (clk_env),
    .write         (write_accepted),
    .write_address (write_pointer[7:0]),
    .write_data    (stored_data[31:0]),
    .read_clk      (clk_pri),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data[31:0]),
    .scan_en       (scan_en)
  );

  pdw_sram_2p u_queue_ram1 (
    .write_clk     (clk_env),
    .write         (write_accepted),
    .write_address (write_pointer[7:0]),
    .write_data    (stored_data[63:32]),
    .read_clk      (clk_pri),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data[63:32]),
    .scan_en       (scan_en)
  );

  pdw_sram_2p u_queue_ram2 (
    .write_clk     (clk_env),
    .write         (write_accepted),
    .write_address (write_pointer[7:0]),
    .write_data    (stored_data[95:64]),
    .read_clk      (clk_pri),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data[95:64]),
    .scan_en       (scan_en)
  );

  pdw_sram_2p u_queue_ram3 (
    .write_clk     (clk_env),
    .write         (write_accepted),
    .write_address (write_pointer[7:0]),
    .write_data    (stored_data[127:96]),
    .read_clk      (clk_pri),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data[127:96]),
    .scan_en       (scan_en)
  );

  // READ SIDE
  logic [8:0]   write_gray_pri;
  logic [8:0]   fetch_pointer;
  logic [8:0]   fetch_gray;
  logic [8:0]   pop_pointer;
  logic         available;
  logic         pop;
  logic [2:0]   slots_used;
  logic         fetch;
  logic         read_arriving;
  logic         capture_valid;
  logic [127:0] capture_data;
  logic         capture_move;
  logic         stage_valid;
  logic [127:0] stage_data;
  logic         head_free;

  pdw_synchronizer #(
    .WIDTH  (9),
    .STAGES (2)
  ) u_sync_write_pointer (
    .clk      (clk_pri),
    .rst_n    (pri_rst_n),
    .data_in  (write_gray),
    .data_out (write_gray_pri)
  );

  assign available = fetch_gray != write_gray_pri;
  assign pop = head_take & head_valid;

  // A fetched descriptor keeps the queue from reading empty. Otherwise a write pointer torn by a
  // clk_env reset, seen a cycle before the hold, could show an empty queue and let the matcher
  // judge deadlines past a descriptor that is on its way to the head.
  assign empty = pop_gray == write_gray_pri && !(stage_valid | capture_valid | read | read_arriving);
  assign rest_empty = !available && !(stage_valid | capture_valid | read | read_arriving);

  // Reads are issued ahead into three slots (head, stage and capture) counting those in flight.
  // The pop of this cycle frees a slot at once, so a take every second cycle keeps head_valid.
  assign slots_used = 3'(head_valid) + 3'(stage_valid) + 3'(capture_valid) + 3'(read) + 3'(read_arriving);
  assign fetch = available & (slots_used - 3'(pop) < 3'd3);
  assign head_free = ~head_valid | pop;
  assign capture_move = capture_valid & (head_free | ~stage_valid);
  assign next_valid = stage_valid | capture_valid;

  // The next descriptor's mux selects on its own condition, so that synthesis does not share it
  // with the head's input mux. That one stands by the head register, and its output reached
  // every track over one weak gate.
  logic next_from_capture;

  assign next_from_capture = capture_valid & ~stage_valid;
  assign next_data = next_from_capture ? capture_data : stage_data;

  always_ff @(posedge clk_pri or negedge pri_rst_n) begin
    if (!pri_rst_n) begin
      fetch_pointer <= '0;
      fetch_gray <= '0;
      pop_pointer <= '0;
      pop_gray <= '0;
      read <= 1'b0;
      read_address <= '0;
      read_arriving <= 1'b0;
    end else begin
      read <= fetch;
      read_arriving <= read;
      if (fetch) begin
        read_address <= fetch_pointer[7:0];
        fetch_pointer <= fetch_pointer + 9'd1;
        fetch_gray <= to_gray(fetch_pointer + 9'd1);
      end
      if (pop) begin
        pop_pointer <= pop_pointer + 9'd1;
        pop_gray <= to_gray(pop_pointer + 9'd1);
      end
    end
  end

  // CAPTURE
  // The SRAM output goes into this register alone, placed at the macro pins, because the 2P access
  // leaves too little of the cycle for the wire to the head. The slot count keeps it free for
  // every arriving read.
  always_ff @(posedge clk_pri or negedge pri_rst_n) begin
    if (!pri_rst_n) begin
      capture_valid <= 1'b0;
      capture_data <= '0;
    end else begin
      capture_valid <= read_arriving | (capture_valid & ~capture_move);
      if (read_arriving) begin
        capture_data <= read_data;
      end
    end
  end

  // HEAD AND STAGE
  always_ff @(posedge clk_pri or negedge pri_rst_n) begin
    if (!pri_rst_n) begin
      head_valid <= 1'b0;
      head_data <= '0;
      stage_valid <= 1'b0;
      stage_data <= '0;
    end else if (head_free) begin
      if (stage_valid) begin
        head_valid <= 1'b1;
        head_data <= stage_data;
        stage_valid <= capture_valid;
        if (capture_valid) begin
          stage_data <= capture_data;
        end
      end else begin
        head_valid <= capture_valid;
        if (capture_valid) begin
          head_data <= capture_data;
        end
      end
    end else if (capture_valid & ~stage_valid) begin
      stage_valid <= 1'b1;
      stage_data <= capture_data;
    end
  end

endmodule
