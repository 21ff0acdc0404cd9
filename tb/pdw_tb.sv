// Self-checking top-level testbench of pdw, checked against the reference model.
`timescale 1ns / 1ps

module pdw_tb;

  import pdw_model_pkg::*;
  import pdw_bench_pkg::*;

  // CLOCKS
  localparam realtime PRI_PERIOD = 8.333;
  localparam realtime HCLK_PERIOD = 16.667;
  localparam realtime TCK_PERIOD = 40.0;
  localparam longint NO_LIMIT = 64'h7FFF_FFFF_FFFF_FFFF;

  realtime env_period = 7.273;

  logic clk_env = 1'b0;
  logic clk_pri = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  longint env_edges = 0;
  longint pri_edges = 0;
  longint env_edge_limit = NO_LIMIT;      // clk_env stops low after this edge
  longint pri_edge_limit = NO_LIMIT;

  initial begin
    forever begin
      #(env_period / 2.0);
      wait (env_edges < env_edge_limit);
      clk_env = 1'b1;
      env_edges++;
      #(env_period / 2.0);
      clk_env = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(PRI_PERIOD / 2.0);
      wait (pri_edges < pri_edge_limit);
      clk_pri = 1'b1;
      pri_edges++;
      #(PRI_PERIOD / 2.0);
      clk_pri = 1'b0;
    end
  end

  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  always #(TCK_PERIOD / 2.0) tck = ~tck;

  // DUT
  logic         rst_env_n = 1'b0;
  logic         rst_pri_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         occ_env_fire = 1'b0;
  logic         occ_pri_fire = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         smp_valid = 1'b0;
  logic [127:0] smp_data = '0;
  logic         dsc_valid;
  logic         dsc_ready = 1'b0;
  logic [127:0] dsc_data;
  logic [7:0]   dsc_track;
  logic         trg_missing;
  logic         trg_anomaly;
  logic [39:0]  trg_time;
  logic         hsel = 1'b0;
  logic [31:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [2:0]   hburst = '0;
  logic [3:0]   hprot = 4'b0011;
  logic         hmastlock = 1'b0;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;

  // single slave on the fabric
  assign hready = hreadyout;

  // the hclk registers run on tck in test mode
  logic bus_clock;
  assign bus_clock = test_mode ? tck : hclk;

  pdw dut (
    .clk_env      (clk_env),
    .clk_pri      (clk_pri),
    .hclk         (hclk),
    .tck          (tck),
    .rst_env_n    (rst_env_n),
    .rst_pri_n    (rst_pri_n),
    .hresetn      (hresetn),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .occ_env_fire (occ_env_fire),
    .occ_pri_fire (occ_pri_fire),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .dsc_valid    (dsc_valid),
    .dsc_ready    (dsc_ready),
    .dsc_data     (dsc_data),
    .dsc_track    (dsc_track),
    .trg_missing  (trg_missing),
    .trg_anomaly  (trg_anomaly),
    .trg_time     (trg_time),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hmastlock    (hmastlock),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata)
  );

  // MODELS
  pdw_frontend_model fe = new();
  pdw_matcher_model  mm = new(16);
  int tracks = 8;
  string test_name = "";

  // REPORTING
  bit checks_on = 0;

  function automatic void fail(string message);
    pdw_report::fail(message);
  endfunction

  function automatic void note(string message);
    pdw_report::note(message);
  endfunction

  // SAMPLE DRIVER
  pdw_stimulus  stim = new(fe);
  longint       env_release_edge = 0;
  bit           env_in_reset = 1;
  realtime      cycle_capture_time [longint];

  // queue writes waiting for their clk_env edge
  typedef struct {
    fe_descriptor_t d;
    longint         write_edge;
  } commit_t;

  commit_t        commit_queue [$];
  bit             model_bypass = 0;      // the matcher model waits while a run checks by rule
  fe_descriptor_t blocked [$];          // written before the time offset was known
  bit             pri_paused = 0;
  int             paused_occupancy = 0;
  bit             queue_lost_flag = 0;
  int unsigned    queue_lost_model = 0;
  longint         committed_count = 0;
  longint         discarded_count = 0;
  longint         last_head_bound = -100;
  longint         head_bound [longint unsigned];

  bit           env_frozen = 0;            // test mode: the pins hold the last cycle
  env_cycle_t   last_env_item;

  always @(negedge clk_env) begin
    if (!env_frozen) begin
      if (!env_in_reset && env_edges - env_release_edge >= 2) begin
        env_cycle_t item;
        item = stim.next_cycle();
        smp_valid <= item.valid;
        smp_data <= item.data;
        last_env_item = item;
        fe.step(item.valid, item.data);
        while (fe.emitted.size() > 0) begin
          commit_t entry;
          entry.d = fe.emitted.pop_front();
          entry.write_edge = env_release_edge + 3 + entry.d.trailing_cycle + 14;
          commit_queue.push_back(entry);
        end
      end else begin
        // pulses while in reset or before sample 0 must be ignored
        smp_valid <= 1'b1;
        for (int k = 0; k < 4; k++) smp_data[32*k +: 32] <= (env_edges[1]) ? 32'h1234_6000 : 32'h0;
      end
    end
  end

  always @(posedge clk_env) begin
    longint captured;
    captured = env_edges - env_release_edge - 3;
    if (!env_in_reset && !env_frozen && captured >= 0) cycle_capture_time[captured] = $realtime;
    while (commit_queue.size() > 0 && commit_queue[0].write_edge <= env_edges) begin
      commit_t entry;
      entry = commit_queue.pop_front();
      queue_write(entry.d);
    end
  end

  // QUEUE WRITES
  function automatic void queue_write(fe_descriptor_t d);
    if (!rst_pri_n) begin
      discarded_count++;
      return;
    end
    if (model_bypass) begin
      committed_count++;
      last_commit_edge = pri_edges;
      return;
    end
    if (pri_paused) begin
      if (paused_occupancy >= QUEUE_DEPTH) begin
        queue_lost_flag = 1;
        if (queue_lost_model < 'hFFFF) queue_lost_model++;
        return;
      end
      paused_occupancy++;
    end
    d.queue_lost = queue_lost_flag;
    queue_lost_flag = 0;
    committed_count++;
    last_commit_edge = pri_edges;
    last_head_bound = (pri_edges + 2 > last_head_bound + 2) ? pri_edges + 2 : last_head_bound + 2;
    if (!fe.offset_known || blocked.size() > 0) begin
      blocked.push_back(d);
      return;
    end
    fe.finish_times(d);
    head_bound[d.toa] = last_head_bound;
    mm.process(d);
  endfunction

  function automatic void release_blocked();
    while (blocked.size() > 0) begin
      fe_descriptor_t d;
      d = blocked.pop_front();
      fe.finish_times(d);
      head_bound[d.toa] = last_head_bound;
      mm.process(d);
    end
  endfunction

  // STREAM RECEIVER AND TRIGGER MONITOR
  int          ready_mode = 0;               // 0 high, 1 random, 2 low
  int          ready_percent = 70;
  bit          stream_strict = 1;
  longint      stream_pointer = 0;           // next expected entry of mm.retired
  longint      stream_received = 0;
  longint      stream_skipped = 0;
  bit          stream_lost_pending = 0;      // copies lost at the tail, flagged on the next one
  longint      last_transfer_edge = 0;
  longint      last_commit_edge = 0;
  bit          last_rst_pri_n = 0;
  bit          last_valid = 0;
  bit          last_transfer = 0;
  logic [127:0] last_data = '0;
  logic [7:0]  last_track = '0;
  longint      transfer_edge [$];            // clk_pri edge of every transfer, for throughput
  logic [7:0]  transfer_tag [$];
  bit          record_transfers = 0;
  longint      ready_low_edge = 0;           // last clk_pri edge with dsc_ready low
  bit          last_transfer_clean = 0;
  bit          stream_offset_known = 0;
  longint      stream_offset = 0;            // transfer edge less the earliest next head cycle

  typedef struct {
    longint unsigned time_value;
    longint          edge_index;
    realtime         at;
  } strobe_t;

  strobe_t     missing_seen [$];
  strobe_t     anomaly_seen [$];
  longint      anomaly_checked = 0;
  longint      pri_latency_worst = -1;
  bit          latency_strict = 0;

  typedef struct {
    logic [127:0] bits;
    logic [7:0]   tag;
  } transfer_t;

  transfer_t   bypass_stream [$];            // transfers while the matcher model waits

  function automatic string describe(logic [127:0] bits, logic [7:0] tag);
    return $sformatf("toa=%010h width=%05h peak=%04h mean=%04h freq=%04h chirp=%04h flags=%b tag=%02h",
                     bits[39:0], bits[59:40], bits[75:60], bits[91:76], bits[107:92], bits[123:108], bits[127:124], tag);
  endfunction

  // EARLIEST HEAD CYCLE
  // A descriptor becomes the head no earlier than two clk_pri edges after its queue write and two
  // cycles after the previous head (queue_write). Behind a candidate that holds the head for its
  // scan the next head comes later, and only the stream shows when, because the candidate's copy
  // goes to the stream as it leaves the queue. A copy that waits behind no other copy reaches the
  // pins a fixed number of cycles after its descriptor leaves, so the next head comes no earlier
  // than the transfer less that offset. A held copy leaves in the cycle after the one before it,
  // so a transfer two or more edges after the previous one, with dsc_ready high at every edge in
  // between, waited behind nothing. The offset is measured on a misfit alone in the queue with no
  // advance pending (calibrate_stream_offset). Its anomaly leaves exactly three cycles after it
  // becomes the head and the next head can come two cycles after it, which gives the largest
  // offset that the pins allow, so every bound stays at or before the true head cycle. Like the
  // backlog cases, this rests on the misfit taking exactly its three cycles.
  function automatic void raise_head_bounds(longint entry, longint earliest);
    longint bound;
    bound = earliest;
    for (longint k = entry + 1; k < mm.retired.size(); k++) begin
      longint unsigned toa;
      toa = mm.retired[k].data[39:0];
      if (!head_bound.exists(toa) || head_bound[toa] >= bound) return;
      head_bound[toa] = bound;
      bound += 2;
    end
    if (bound - 2 > last_head_bound) last_head_bound = bound - 2;
  endfunction

  function automatic void stream_receive(logic [127:0] bits, logic [7:0] tag);
    longint found;
    stream_received++;
    if (record_transfers) begin
      transfer_edge.push_back(pri_edges + 1);
      transfer_tag.push_back(tag);
    end
    last_transfer_clean = ready_low_edge < last_transfer_edge && pri_edges + 1 >= last_transfer_edge + 2;
    last_transfer_edge = pri_edges + 1;
    if (model_bypass) begin
      bypass_stream.push_back('{bits: bits, tag: tag});
      return;
    end

    // the first descriptor after a time load fixes the load cycle
    if (blocked.size() > 0) begin
      if (!fe.resolve_offset(blocked[0].toa_raw, bits[39:0]))
        fail($sformatf("time of arrival %010h after the time load fits no load cycle", bits[39:0]));
      release_blocked();
    end

    found = -1;
    for (longint j = stream_pointer; j < mm.retired.size(); j++) begin
      if (mm.retired[j].data[126:0] === bits[126:0] && mm.retired[j].tag === tag) begin
        found = j;
        break;
      end
      if (stream_strict) break;
    end
    if (found < 0) begin
      if (stream_pointer < mm.retired.size()) begin
        fail($sformatf("stream got %s, expected %s", describe(bits, tag),
                       describe(mm.retired[stream_pointer].data, mm.retired[stream_pointer].tag)));
        note($sformatf("model: %s", fe.explain(mm.source[stream_pointer])));
        stream_pointer++;
      end else begin
        fail($sformatf("stream got %s, expected nothing", describe(bits, tag)));
      end
      return;
    end
    if (bits[127] !== (found > stream_pointer || stream_lost_pending))
      fail($sformatf("stream-lost flag %b after %0d dropped copies", bits[127], found - stream_pointer));
    stream_lost_pending = 0;
    stream_skipped += found - stream_pointer;
    stream_pointer = found + 1;
    if (last_transfer_clean && stream_offset_known) raise_head_bounds(found, last_transfer_edge - stream_offset);
  endfunction

  // Under a capture request the pins change only on the controller's pulses, so each
  // change of the stream outputs marks one clk_pri pulse.
  bit           capture_watch = 0;
  int           capture_changes = 0;
  bit           capture_valid;
  logic [127:0] capture_data;
  logic [7:0]   capture_track;

  function automatic void capture_start();
    capture_watch = 1;
    capture_changes = 0;
    capture_valid = dsc_valid;
    capture_data = dsc_data;
    capture_track = dsc_track;
  endfunction

  function automatic void capture_observe();
    if (trg_missing !== 1'b0 || trg_anomaly !== 1'b0 || trg_time !== 40'd0) fail("trigger outputs moved during a capture");
    if (dsc_valid === capture_valid && dsc_data === capture_data && dsc_track === capture_track) return;
    if (capture_valid === 1'b1 && dsc_ready) stream_receive(capture_data, capture_track);
    capture_changes++;
    capture_valid = dsc_valid;
    capture_data = dsc_data;
    capture_track = dsc_track;
  endfunction

  always @(negedge clk_pri) begin
    bit transfer;
    if (capture_watch) capture_observe();
    else begin
      if (checks_on) begin
        if (!rst_pri_n && !last_rst_pri_n) begin
          if (dsc_valid !== 1'b0) fail("dsc_valid high while clk_pri is in reset");
          if (trg_missing !== 1'b0 || trg_anomaly !== 1'b0) fail("trigger strobe while clk_pri is in reset");
        end else begin
          if (last_valid && !last_transfer) begin
            if (dsc_valid !== 1'b1) fail("dsc_valid withdrawn without a transfer");
            else if (dsc_data !== last_data || dsc_track !== last_track) fail("stream data changed without a transfer");
          end
        end
      end

      case (ready_mode)
        0: dsc_ready = 1'b1;
        1: dsc_ready = ($urandom_range(99, 0) < ready_percent);
        default: dsc_ready = 1'b0;
      endcase
      if (!dsc_ready) ready_low_edge = pri_edges + 1;

      transfer = checks_on && rst_pri_n && dsc_valid === 1'b1 && dsc_ready;
      if (transfer) stream_receive(dsc_data, dsc_track);
      last_valid = checks_on && rst_pri_n && dsc_valid === 1'b1;
      last_rst_pri_n = rst_pri_n;
      last_transfer = transfer;
      last_data = dsc_data;
      last_track = dsc_track;

      // triggers
      if (checks_on && rst_pri_n && last_rst_pri_n) begin
        if (trg_missing === 1'b1 && trg_anomaly === 1'b1) fail("both trigger strobes in one cycle");
        if (trg_missing !== 1'b1 && trg_anomaly !== 1'b1 && trg_time !== 40'd0) fail("trg_time not 0 without a strobe");
        if (trg_missing === 1'b1) missing_seen.push_back('{time_value: trg_time, edge_index: pri_edges, at: $realtime});
        if (trg_anomaly === 1'b1) begin
          anomaly_seen.push_back('{time_value: trg_time, edge_index: pri_edges, at: $realtime});
          if (head_bound.exists(trg_time)) begin
            longint bound;
            bound = pri_edges - head_bound[trg_time];
            if (bound > pri_latency_worst) pri_latency_worst = bound;
            if (latency_strict && bound > 8) fail($sformatf("anomaly %010h left %0d clk_pri cycles after its earliest head cycle", trg_time, bound));
          end
        end
      end
      check_anomalies();
    end
  end

  function automatic void check_anomalies();
    while (anomaly_checked < anomaly_seen.size() && anomaly_checked < mm.anomalies.size()) begin
      if (anomaly_seen[anomaly_checked].time_value !== mm.anomalies[anomaly_checked]) begin
        fail($sformatf("anomaly trigger at %010h, expected %010h", anomaly_seen[anomaly_checked].time_value,
                       mm.anomalies[anomaly_checked]));
        foreach (mm.retired[k])
          if (mm.retired[k].data[39:0] == anomaly_seen[anomaly_checked].time_value)
            note($sformatf("model took that descriptor as %s", describe(mm.retired[k].data, mm.retired[k].tag)));
      end
      anomaly_checked++;
    end
  endfunction

  // AHB MASTER
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  logic [31:0] time_lo_shadow = 0;
  logic [7:0]  time_hi_shadow = 0;

  // One engine process performs every transfer, so the transfer code exists once.
  pdw_ahb_queue ahbq = new();
  longint       ahb_issue_cycle = 0;
  longint       ahb_done = 0;
  logic [31:0]  ahb_result_data;
  bit           ahb_result_error;
  logic [31:0]  last_read_data;        // value that HRDATA holds through hclk register writes
  bit           last_read_known = 0;   // cleared by hresetn or an ERROR
  bit           hrdata_last_read;      // earlier reading: crossing writes leave the read data

  // With +hrdata_last_read, a crossing write does not count as the held value. That is a
  // literal reading of an earlier interface sentence, which the RTL fails (listed miss).
  initial hrdata_last_read = $test$plusargs("hrdata_last_read");

  always @(negedge hresetn) last_read_known = 0;

  // hrdata after a write
  function automatic void check_write_data(logic [31:0] address);
    if (address[15:0] < 16'h1000) begin
      if (last_read_known && hrdata !== last_read_data)
        fail($sformatf("AHB write %h: HRDATA %h, held value %h", address, hrdata, last_read_data));
    end else if (hrdata !== 32'h0) begin
      fail($sformatf("AHB write %h: HRDATA %h, expected 0", address, hrdata));
    end
  endfunction

  initial begin
    forever begin
      ahb_request_t request;
      int waits;
      bit error;
      bit write;
      wait (ahbq.issued > ahb_done);
      request = ahbq.requests.pop_front();
      write = request.kind == AHB_WRITE || request.kind == AHB_WRITE_ANY || request.kind == AHB_ERROR_WRITE;
      ahb_issue_cycle = fe.cycle;
      if (!request.address_driven) begin
        @(negedge bus_clock);
        hsel = 1'b1;
        htrans = NONSEQ;
        haddr = request.address;
        hwrite = write;
        hsize = request.size;
      end
      @(negedge bus_clock);
      hsel = 1'b0;
      htrans = IDLE;
      haddr = 32'h0;
      hwrite = 1'b0;
      hwdata = write ? request.data : 32'h0;
      waits = 0;
      error = 0;
      if (hreadyout === 1'b1) fail($sformatf("AHB %h: HREADYOUT high in the first data-phase cycle", request.address));
      while (hreadyout !== 1'b1) begin
        if (hresp === 1'b1) error = 1;
        @(negedge bus_clock);
        waits++;
        if (waits > 4000) begin
          fail($sformatf("AHB %h: no response", request.address));
          break;
        end
      end
      if (hresp === 1'b1 && !error) fail($sformatf("AHB %h: ERROR without its first cycle", request.address));
      if (error && hresp !== 1'b1) fail($sformatf("AHB %h: ERROR withdrawn in its second cycle", request.address));
      ahb_result_data = hrdata;
      ahb_result_error = error;
      case (request.kind)
        AHB_ERROR_READ, AHB_ERROR_WRITE:
          if (!error) fail($sformatf("AHB %s %h size %0d: OKAY where ERROR was due",
                                     write ? "write" : "read", request.address, request.size));
        AHB_WRITE_ANY, AHB_READ_ANY: ;
        default:
          if (error) fail($sformatf("AHB %s %h got ERROR", write ? "write" : "read", request.address));
      endcase
      if (request.kind == AHB_CHECK && !error && (hrdata & request.mask) !== (request.data & request.mask))
        fail($sformatf("AHB read %h = %h, expected %h (mask %h)", request.address, hrdata, request.data, request.mask));
      if (!error && write) check_write_data(request.address);
      // A crossing write leaves HRDATA at 0, and hclk register writes then hold that 0.
      if (error) begin
        last_read_known = 0;
      end else if (!write) begin
        last_read_data = hrdata;
        last_read_known = 1;
      end else if (request.address[15:0] >= 16'h1000 && !hrdata_last_read) begin
        last_read_data = 32'h0;
        last_read_known = 1;
      end
      if (!error && write) model_write(request.address, request.data);
      ahb_done++;
    end
  end

  task automatic ahb_write(input logic [31:0] address, input logic [31:0] data);
    longint ticket;
    ticket = ahbq.issue(AHB_WRITE, address, data);
    wait (ahb_done >= ticket);
  endtask

  task automatic ahb_read(input logic [31:0] address, output logic [31:0] data);
    longint ticket;
    ticket = ahbq.issue(AHB_READ, address);
    wait (ahb_done >= ticket);
    data = ahb_result_data;
  endtask

  task automatic ahb_check(input logic [31:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF);
    longint ticket;
    ticket = ahbq.issue(AHB_CHECK, address, expected, mask);
    wait (ahb_done >= ticket);
  endtask

  task automatic ahb_expect_error(input bit write, input logic [31:0] address, input logic [2:0] size = 3'd2);
    longint ticket;
    ticket = ahbq.issue(write ? AHB_ERROR_WRITE : AHB_ERROR_READ, address, 32'hA5A5_5A5A, 32'hFFFF_FFFF, size);
    wait (ahb_done >= ticket);
  endtask

  // a transfer whose address phase the caller has just driven
  task automatic ahb_driven(input ahb_kind_e kind, input logic [31:0] address, input logic [31:0] data = 0);
    longint ticket;
    ticket = ahbq.issue(kind, address, data, 32'hFFFF_FFFF, 3'd2, 1);
    wait (ahb_done >= ticket);
  endtask

  task automatic drive_address_phase(input logic [31:0] address, input bit write);
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
  endtask

  // a write whose address phase the caller has just driven, either response allowed
  task automatic ahb_write_driven(input logic [31:0] address, input logic [31:0] data, output bit error);
    longint ticket;
    ticket = ahbq.issue(AHB_WRITE_ANY, address, data, 32'hFFFF_FFFF, 3'd2, 1);
    wait (ahb_done >= ticket);
    error = ahb_result_error;
  endtask

  function automatic void model_write(logic [31:0] address, logic [31:0] data);
    int a;
    a = int'(address[15:0]);
    if (a == 'h1000) fe.write_ctrl(data);
    else if (a == 'h1004) fe.high_offset = data[15:0];
    else if (a == 'h1008) fe.low_offset = data[15:0];
    else if (a == 'h100C) fe.load_floor(data[23:0]);
    else if (a == 'h1010) time_lo_shadow = data;
    else if (a == 'h1014) begin
      time_hi_shadow = data[7:0];
      fe.load_time({time_hi_shadow, time_lo_shadow}, ahb_issue_cycle);
    end
    else if (a == 'h1018) queue_lost_model = 0;
    else if (a == 'h2000) stream_skipped = 0;
    else if (a >= 'h2400 && a < 'h2800) begin
      int i;
      i = (a - 'h2400) >> 6;
      // deadlines already passed count before an enable or bank change
      if ((a & 'h3F) == 0 && !fe.pulse_open() && commit_queue.size() == 0) begin
        longint unsigned now;
        now = now_time();
        mm.advance_track(i, time_wrap(now - 16384));
        if (deadline_near_track(i, time_wrap(now - 16384), time_wrap(now + 8192)))
          fail($sformatf("stimulus: TRK_CTRL of track %0d written next to its deadline", i));
      end
      mm.write_register(i, a & 'h3F, data);
    end
    else if (a >= 'h4000 && a < 'h4400) mm.write_interval((a - 'h4000) >> 2, data);
  endfunction

  // STIMULUS
  function automatic longint next_sample();
    return stim.next_sample();
  endfunction

  function automatic longint unsigned now_time();
    return stim.now_time();
  endfunction

  function automatic void pulse_at(longint start, int length, int unsigned amplitude, int step, int slope = 0);
    stim.pulse_at(start, length, amplitude, step, slope);
  endfunction

  function automatic void pulse_at_time(longint unsigned toa, int length, int step);
    stim.pulse_at_time(toa, length, step);
  endfunction

  function automatic longint sample_for_time(longint unsigned toa);
    return stim.sample_for_time(toa);
  endfunction

  function automatic void idle_cycles(int cycles);
    stim.idle_cycles(cycles);
  endfunction

  task automatic wait_env(int cycles);
    repeat (cycles) @(posedge clk_env);
  endtask

  task automatic wait_pri(int cycles);
    repeat (cycles) @(posedge clk_pri);
  endtask

  // Copies that never came out were dropped at the tail of a stall.
  function automatic void settle_stream();
    if (stream_pointer < mm.retired.size()) begin
      stream_skipped += mm.retired.size() - stream_pointer;
      stream_pointer = mm.retired.size();
      stream_lost_pending = 1;
    end
  endfunction

  // all built cycles driven, written and streamed out
  task automatic drain(int extra = 40);
    while (stim.cycle_queue.size() > 0) @(posedge clk_env);
    wait_env(extra);
    while (commit_queue.size() > 0) @(posedge clk_env);
    if (ready_mode == 0) begin
      while (stream_pointer < mm.retired.size() &&
             (pri_edges - last_transfer_edge < 64 || pri_edges - last_commit_edge < 64)) @(posedge clk_pri);
      if (stream_pointer < mm.retired.size()) begin
        if (stream_strict) fail($sformatf("%0d descriptors never reached the stream", mm.retired.size() - stream_pointer));
        settle_stream();
      end
    end
  endtask

  task automatic wait_sample(longint sample);
    while (4 * fe.cycle < sample) @(posedge clk_env);
  endtask

  // RESETS
  task automatic env_reset_assert();
    @(negedge clk_env);
    env_reset_apply();
  endtask

  function automatic void env_reset_apply();
    rst_env_n = 1'b0;
    env_in_reset = 1;
    commit_queue.delete();
    queue_lost_flag = 0;
    queue_lost_model = 0;
    fe.domain_reset();
    mm.env_reset();
    stim.clear();
    cycle_capture_time.delete();
  endfunction

  task automatic env_reset_release();
    @(negedge clk_env);
    rst_env_n = 1'b1;
    env_in_reset = 0;
    env_release_edge = env_edges;
  endtask

  task automatic pri_reset_assert();
    @(negedge clk_pri);
    pri_reset_apply();
  endtask

  function automatic void pri_reset_apply();
    rst_pri_n = 1'b0;
    mm.domain_reset();
    stream_pointer = mm.retired.size();
    stream_skipped = 0;
    last_valid = 0;
  endfunction

  task automatic pri_reset_release();
    @(negedge clk_pri);
    rst_pri_n = 1'b1;
  endtask

  task automatic pri_pause();
    paused_occupancy = 0;
    pri_paused = 1;
    pri_edge_limit = pri_edges;
    #(PRI_PERIOD);
  endtask

  task automatic pri_resume();
    pri_edge_limit = NO_LIMIT;
    pri_paused = 0;
  endtask

  // CONFIGURATION
  function automatic logic [31:0] track_address(int i, int offset_address);
    return 32'h2400 + 32'h40 * i + offset_address;
  endfunction

  task automatic write_pattern(int i, bit bank, longint unsigned intervals [$]);
    for (int j = 0; j < intervals.size(); j++)
      ahb_write(32'h4000 + 4 * ((i << 4) | (int'(bank) << 3) | j), 32'(intervals[j]));
  endtask

  task automatic setup_track(int i, longint unsigned intervals [$], int unsigned tolerance,
                             int unsigned width_min = 0, int unsigned width_max = 'hFFFFF,
                             int frequency_min = -32768, int frequency_max = 32767);
    write_pattern(i, 0, intervals);
    ahb_write(track_address(i, 'h04), tolerance);
    ahb_write(track_address(i, 'h08), width_min);
    ahb_write(track_address(i, 'h0C), width_max);
    ahb_write(track_address(i, 'h10), {16'(frequency_max), 16'(frequency_min)});
    ahb_write(track_address(i, 'h00), 32'h1 | ((intervals.size() - 1) << 4));
  endtask

  task automatic setup_frontend(int unsigned control = 32'h0000_0803, int unsigned high = 'h800, int unsigned low = 'h400);
    ahb_write(32'h1004, high);
    ahb_write(32'h1008, low);
    ahb_write(32'h1000, control);
  endtask

  // A sample whose time lies at least 'margin' from the next deadlines of every locked track.
  function automatic longint quiet_sample(longint start, longint margin);
    longint candidate;
    candidate = start;
    for (int attempt = 0; attempt < 2000; attempt++) begin
      bit clash;
      longint unsigned t;
      clash = 0;
      t = fe.sample_time(candidate);
      for (int i = 0; i < tracks; i++) begin
        if (mm.state[i] != 2) continue;
        for (int k = 0; k < 4; k++) begin
          longint unsigned d;
          longint unsigned distance;
          d = time_wrap(mm.deadline(i) + k * mm.prefetch[i]);
          distance = (t - d) & TIME_MASK;
          if (distance >= TIME_HALF) distance = (d - t) & TIME_MASK;
          if (distance < margin) clash = 1;
        end
      end
      if (!clash) return candidate;
      candidate += 64;
    end
    fail("no quiet time found");
    return candidate;
  endfunction

  // CHECKS
  function automatic bit deadline_near_track(int i, longint unsigned window_start, longint unsigned window_end);
    longint unsigned d;
    if (mm.state[i] != 2) return 0;
    d = mm.deadline(i);
    return !time_later(window_start, d) && !time_later(d, window_end);
  endfunction

  // Track registers are compared at a moment when no deadline of the track lies near the watermark.
  task automatic settle_track(int i, output bit settled);
    int attempts;
    attempts = 0;
    while (attempts < 16) begin
      longint unsigned now;
      now = now_time();
      if (!fe.pulse_open() && commit_queue.size() == 0) begin
        mm.advance_to(time_wrap(now - 16384));
        if (!deadline_near_track(i, time_wrap(now - 16384), time_wrap(now + 65536))) break;
      end
      wait_env(128);
      attempts++;
    end
    settled = attempts < 16;
    if (settled) mm.advance_to(time_wrap(now_time() - 16384));
  endtask

  // The model's status holds at the pins when nothing is in flight and no deadline of the
  // track lies within the watermark lag or the read.
  function automatic bit status_known(int i);
    longint unsigned now;
    now = now_time();
    if (fe.pulse_open() || commit_queue.size() != 0) return 0;
    mm.advance_to(time_wrap(now - 16384));
    return !deadline_near_track(i, time_wrap(now - 16384), time_wrap(now + 8192));
  endfunction

  // State, bank, slot, hit history and interval index of a locked track, the candidate mask
  // otherwise. The check is skipped, not delayed, so the stimulus keeps its timing.
  task automatic check_status(int i);
    if (!status_known(i)) begin
      note($sformatf("track %0d status not compared: a deadline near the watermark", i));
      return;
    end
    case (mm.state[i])
      2: ahb_check(track_address(i, 'h14), mm.status_value(i), 32'h1FFF_0077);
      1: ahb_check(track_address(i, 'h14), mm.status_value(i), 32'h1F00_FF07);
      default: ahb_check(track_address(i, 'h14), mm.status_value(i), 32'h1F00_0007);
    endcase
  endtask

  task automatic check_track_counters(bit with_status = 1);
    for (int i = 0; i < tracks; i++) begin
      bit settled;
      if (mm.state[i] == 0 && mm.miss_count[i] == 0 && mm.match_count[i] == 0) continue;
      settle_track(i, settled);
      if (!settled) begin
        note($sformatf("track %0d counters not compared: a deadline stayed near the watermark", i));
        continue;
      end
      ahb_check(track_address(i, 'h18), mm.miss_count[i]);
      ahb_check(track_address(i, 'h1C), mm.match_count[i]);
      if (with_status) ahb_check(track_address(i, 'h14), mm.status_value(i), (mm.state[i] == 2) ? 32'h00FF_0077 : 32'h3);
      if (with_status && mm.state[i] == 2) begin
        ahb_check(track_address(i, 'h20), mm.low_edge[i][31:0]);
        ahb_check(track_address(i, 'h24), mm.low_edge[i][39:32]);
      end
    end
  endtask

  task automatic check_history(int entries = 4);
    logic [31:0] count;
    ahb_read(32'h2004, count);
    if (count !== 32'(mm.history_count)) fail($sformatf("PRI_HIST_COUNT %0d, expected %0d", count, mm.history_count));
    for (int back = 1; back <= entries && back <= mm.history_count; back++) begin
      int entry;
      logic [127:0] bits;
      entry = int'((mm.history_count - back) % 512);
      for (int k = 0; k < 4; k++) ahb_read(32'hC000 + 16 * entry + 4 * k, bits[32*k +: 32]);
      if (bits !== mm.history[entry])
        fail($sformatf("history entry %0d: %s, expected %s", entry, describe(bits, 0), describe(mm.history[entry], 0)));
    end
  endtask

  task automatic check_interval_history(int i, int entries = 4);
    for (int back = 1; back <= entries && back <= mm.match_count[i]; back++) begin
      int index;
      index = (mm.interval_index[i] - back) & 31;
      ahb_check(32'h8000 + 4 * ((i << 5) | index), mm.interval_history[(i << 5) | index]);
    end
  endtask

  // Each strobe carries a deadline that the model passed, at most one strobe per miss.
  function automatic void check_missing(longint first = 0);
    miss_t pool [$];
    pool = mm.missed;
    for (longint k = first; k < missing_seen.size(); k++) begin
      int found;
      found = -1;
      foreach (pool[j]) if (pool[j].deadline == missing_seen[k].time_value) begin
        found = j;
        break;
      end
      if (found < 0) fail($sformatf("missing-pulse trigger at %010h (at %0t) matches no passed deadline",
                                    missing_seen[k].time_value, missing_seen[k].at));
      else pool.delete(found);
    end
    if (mm.missed.size() > 0 && missing_seen.size() == 0) fail($sformatf("%0d deadlines passed without a missing-pulse trigger", mm.missed.size()));
  endfunction

  task automatic finish_test();
    logic [31:0] value;
    ready_mode = 0;
    drain(60);
    check_anomalies();
    if (anomaly_seen.size() != mm.anomalies.size())
      fail($sformatf("%0d anomaly triggers, expected %0d", anomaly_seen.size(), mm.anomalies.size()));
    check_track_counters();
    mm.advance_to(now_time());
    check_missing();
    ahb_read(32'h2000, value);
    if (value !== 32'(stream_skipped + (mm.retired.size() - stream_pointer)))
      fail($sformatf("PRI_STREAM_LOST %0d, expected %0d", value, stream_skipped + (mm.retired.size() - stream_pointer)));
    if (stream_strict && stream_pointer != mm.retired.size())
      fail($sformatf("%0d retired descriptors missing from the stream", mm.retired.size() - stream_pointer));
    ahb_check(32'h1018, queue_lost_model);
    note($sformatf("%0d descriptors written, %0d streamed, %0d anomalies, %0d misses, %0d missing strobes, worst anomaly bound %0d clk_pri cycles",
                   committed_count, stream_received, anomaly_seen.size(), mm.missed.size(), missing_seen.size(), pri_latency_worst));
    if (pdw_report::errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", pdw_report::errors);
    $finish;
  endtask

  // TESTS
  typedef struct {
    longint start;
    int     length;
    int     step;
  } planned_t;

  // follow a locked track: one pulse at the centre of its window
  function automatic void pulse_for_track(int i, int length, int step);
    pulse_at_time(time_wrap(mm.low_edge[i] + mm.half_width[i]), length, step);
  endfunction

  task automatic expect_state(int i, int state, int slot = -1);
    if (mm.state[i] != state) fail($sformatf("model: track %0d in state %0d, the stimulus expected %0d", i, mm.state[i], state));
    if (slot >= 0 && mm.slot[i] != slot) fail($sformatf("model: track %0d at slot %0d, the stimulus expected %0d", i, mm.slot[i], slot));
    if (status_known(i)) check_status(i);
    else ahb_check(track_address(i, 'h14), state | ((slot < 0 ? 0 : slot) << 4), slot < 0 ? 32'h3 : 32'h73);
  endtask

  // The offset between a stream transfer and the earliest head cycle after its descriptor, from
  // a misfit whose transfer is the last one and which was alone in the queue with no advance
  // pending (see EARLIEST HEAD CYCLE)
  function automatic void calibrate_stream_offset(longint unsigned toa);
    longint strobe;
    strobe = -1;
    foreach (anomaly_seen[k]) if (anomaly_seen[k].time_value == toa) strobe = anomaly_seen[k].edge_index;
    if (strobe < 0 || stream_pointer != mm.retired.size() || mm.retired[$].data[39:0] != toa || !last_transfer_clean) begin
      fail($sformatf("stream offset: the misfit at %010h did not leave alone on a free stream with its anomaly", toa));
      return;
    end
    stream_offset = last_transfer_edge - (strobe - 3 + 2);
    stream_offset_known = 1;
    note($sformatf("stream transfer %0d clk_pri cycles after the earliest next head", stream_offset));
  endfunction

  // Seven locked tracks whose windows end within 3,072 units of each other, and track 7 in
  // ACQUIRE with eight intervals. Candidates of track 7 every two cycles, each with an eight-read
  // scan, queue up ahead of the windows. Behind them come a misfit P as wide as the limit in
  // force, in the windows' last 4,095 units, and a narrow misfit d 12 samples after P's end, in
  // the next windows. d must leave within 8 cycles of becoming the head.
  task automatic test_scan_backlog();
    longint unsigned intervals [$] = '{50000, 51000, 52000, 53000, 54000, 55000, 56000, 57000};
    longint unsigned misfit_time;
    longint unsigned wide_time;
    longint unsigned narrow_time;
    longint lock_cycle;
    longint first_candidate;
    longint wide_cycle;
    longint last_candidate_entry;
    longint wide_entry;

    setup_frontend(32'h0000_0803, 200, 100);
    for (int i = 0; i < 7; i++) setup_track(i, '{100000}, 9000, 0, 'hFFFFF, 1000 * i, 1000 * i + 200);
    setup_track(7, intervals, 10, 0, 'hFFFFF, -21000, -19000);
    idle_cycles(8);

    // locks 781 cycles apart, and a misfit alone in the first windows to measure the stream
    lock_cycle = (next_sample() + 64) / 4;
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < 7; i++) short_pulse_in_cycle(lock_cycle + 781 * p + 4 * i, 1000 * i + 100);
    lock_cycle += 781;
    short_pulse_in_cycle(lock_cycle + 787, 30000);
    drain();
    misfit_time = mm.source[$].toa;
    for (int i = 0; i < 7; i++)
      if (mm.state[i] != 2 || !mm.in_window(i, misfit_time)) fail($sformatf("model: track %0d not locked around the first misfit", i));
    if (mm.anomalies.size() == 0 || mm.anomalies[$] != misfit_time) fail("model: the first misfit gave no anomaly");
    calibrate_stream_offset(misfit_time);

    // 150 candidates that end 200 cycles before the second windows open
    first_candidate = lock_cycle + 1492 - 200 - 2 * 149;
    for (int k = 0; k < 150; k++) short_pulse_in_cycle(first_candidate + 2 * k, -20000);

    // P starts 803, 403: rise with fraction 0, 2,994 samples of 403, fall with fraction 31
    wide_cycle = lock_cycle + 1625;
    stim.pad_to(4 * wide_cycle - 1);
    stim.push_sample(803);
    stim.phase_step = 30000;
    repeat (2994) stim.push_sample(403);
    stim.flush_wave();
    short_pulse_in_cycle(wide_cycle + 752, 30000);

    last_candidate_entry = mm.retired.size() + 149;
    wide_entry = last_candidate_entry + 1;
    while (mm.retired.size() <= wide_entry) @(posedge clk_env);
    wide_time = mm.source[wide_entry].toa;
    if (mm.retired[last_candidate_entry].tag != 8'h47 || mm.source[wide_entry].width != mm.width_max[0])
      fail($sformatf("stimulus: P %0d units wide behind tag %02h, planned %0d behind a candidate of track 7",
                     mm.source[wide_entry].width, mm.retired[last_candidate_entry].tag, mm.width_max[0]));
    for (int i = 0; i < 7; i++)
      if (!mm.in_window(i, wide_time) || time_later(time_wrap(mm.deadline(i) - 4095), wide_time))
        fail($sformatf("stimulus: P at %010h not in the last 4,095 units of track %0d's window", wide_time, i));

    // the backlog must still hold candidates when d is written
    while (mm.retired.size() <= wide_entry + 1) @(posedge clk_env);
    narrow_time = mm.source[wide_entry + 1].toa;
    if (stream_pointer > last_candidate_entry) fail("stimulus: the candidate backlog was gone when d was written");
    drain();

    for (int i = 0; i < 7; i++)
      if (mm.state[i] == 2 && !mm.in_window(i, narrow_time)) fail($sformatf("model: d outside track %0d's window", i));
    if (mm.anomalies.size() < 2 || mm.anomalies[$ - 1] != wide_time || mm.anomalies[$] != narrow_time)
      fail("model: P and d did not both give anomalies");
    foreach (anomaly_seen[k]) begin
      longint bound;
      if (anomaly_seen[k].time_value != wide_time && anomaly_seen[k].time_value != narrow_time) continue;
      bound = anomaly_seen[k].edge_index - head_bound[anomaly_seen[k].time_value];
      note($sformatf("%s at %010h behind %0d candidates: anomaly at most %0d clk_pri cycles after it became the head",
                     (anomaly_seen[k].time_value == wide_time) ? "P" : "d", anomaly_seen[k].time_value, 150, bound));
      if (anomaly_seen[k].time_value == narrow_time && bound > 8)
        fail($sformatf("anomaly %010h behind a candidate scan left up to %0d clk_pri cycles after it became the head", narrow_time, bound));
    end
    for (int i = 0; i < 8; i++) ahb_write(track_address(i, 'h00), 32'h0);
  endtask

  // Track 4 locked at 4,352 units with a descriptor in every window, and after every twelfth a
  // candidate of track 6 whose spacing fits none of its eight intervals, all queued while clk_pri
  // is stopped. The locked descriptors lie before each scan's hold time and outside track 6's
  // limits, so only the takes that start scans may slow them. A match takes the stagger port in
  // its select cycle only, which leaves a scan 12 of the 24 cycles of twelve matches for its
  // eight reads, so each scan ends before the next candidate comes up.
  // The fill ends with a candidate e of track 6 right behind another one, inside track 4's window
  // and outside its limits. e waits behind the head for that scan and must then leave its anomaly
  // within 8 cycles of becoming the head.
  task automatic test_interleaved_scans(output real per_locked);
    localparam int LOCKED = 4;
    localparam int SCANNING = 6;
    localparam int GROUPS = 6;
    localparam int RUN = 12;
    localparam int PERIOD = 34;       // 4,352 units in clk_env cycles
    localparam logic [7:0] CANDIDATE_TAG = 8'h40 | 8'(SCANNING);
    longint unsigned intervals [$] = '{100000, 101000, 102000, 103000, 104000, 105000, 106000, 107000};
    longint base;
    longint lock_entry;
    longint fill_entry;
    longint fill_count;
    longint late_entry;
    longint unsigned late_time;
    longint unsigned hold_interval;
    longint unsigned hold_time;
    int start;
    int finish;
    int candidates;
    longint bound;

    per_locked = 0.0;
    setup_track(LOCKED, '{4352}, 1024, 0, 'hFFFFF, 10000, 10200);
    setup_track(SCANNING, intervals, 10, 0, 'hFFFFF, -21000, -19000);
    idle_cycles(8);

    // lock, first candidate, then the fill
    base = (next_sample() + 64) / 4;
    short_pulse_in_cycle(base, 10100);
    short_pulse_in_cycle(base + PERIOD / 2, -20000);
    short_pulse_in_cycle(base + PERIOD, 10100);
    lock_entry = mm.retired.size() + 2;
    fill_count = 0;
    for (int group = 0; group < GROUPS; group++) begin
      longint window;
      window = base + PERIOD * (2 + RUN * group);
      short_pulse_in_cycle(window, 10100);
      short_pulse_in_cycle(window + PERIOD / 2, -20000);
      fill_count += 2;
      for (int k = 1; k < RUN; k++) begin
        short_pulse_in_cycle(window + PERIOD * k, 10100);
        fill_count++;
      end
    end
    begin
      longint window;
      window = base + PERIOD * (2 + RUN * GROUPS);
      short_pulse_in_cycle(window, 10100);
      short_pulse_in_cycle(window + PERIOD / 2, -20000);
      short_pulse_in_cycle(window + PERIOD - 4, -20000);
      for (int k = 1; k < 3; k++) short_pulse_in_cycle(window + PERIOD * k, 10100);
      fill_count += 5;
    end

    // clk_pri stops once track 4 has locked
    while (stream_pointer <= lock_entry) @(posedge clk_pri);
    fill_entry = lock_entry + 1;
    if (mm.retired.size() != fill_entry) fail("stimulus: the fill reached the queue before clk_pri stopped");
    pri_pause();
    while (stim.cycle_queue.size() > 0) @(posedge clk_env);
    wait_env(30);
    while (commit_queue.size() > 0) @(posedge clk_env);
    if (paused_occupancy != fill_count) fail($sformatf("queue holds %0d of %0d descriptors before the drain", paused_occupancy, fill_count));

    // every locked descriptor before the hold time of the scan ahead of it and outside its limits
    hold_interval = (mm.width_ceiling[SCANNING] == 0) ? 0 : mm.width_ceiling[SCANNING] + mm.INTERVAL_MARGIN;
    hold_time = 0;
    for (longint k = fill_entry; k < mm.retired.size() - 5; k++) begin
      fe_descriptor_t d;
      d = mm.source[k];
      if (mm.retired[k].tag == CANDIDATE_TAG) begin
        hold_time = time_wrap(d.toa + hold_interval - mm.half_width[SCANNING]);
      end else if (mm.retired[k].tag != 8'(LOCKED)) begin
        fail($sformatf("model: fill entry %0d has tag %02h", k - fill_entry, mm.retired[k].tag));
      end else if (mm.meets_limits(SCANNING, d.width, d.frequency) || (hold_time != 0 && !time_later(hold_time, d.toa))) begin
        fail($sformatf("stimulus: locked descriptor at %010h can wait for a scan", d.toa));
      end
    end
    late_entry = mm.retired.size() - 3;
    late_time = mm.source[late_entry].toa;
    if (mm.retired[late_entry - 1].tag != CANDIDATE_TAG || mm.retired[late_entry].tag != CANDIDATE_TAG
        || mm.anomalies.size() == 0 || mm.anomalies[$] != late_time)
      fail("model: e is not an anomaly and a candidate right behind another candidate");

    transfer_edge.delete();
    transfer_tag.delete();
    record_transfers = 1;
    pri_resume();
    drain();
    record_transfers = 0;
    expect_state(SCANNING, 1);

    // From the first locked transfer to the last one before the two candidates at the end. The
    // rule gives two cycles a descriptor and two more for each take that starts a scan.
    start = -1;
    finish = -1;
    candidates = 0;
    foreach (transfer_tag[k]) begin
      if (transfer_tag[k] == CANDIDATE_TAG) begin
        if (candidates == GROUPS) break;
        if (start >= 0) candidates++;
      end else if (transfer_tag[k] == 8'(LOCKED)) begin
        if (start < 0) start = k;
        finish = k;
      end
    end
    if (start < 0 || candidates != GROUPS || finish - start != (RUN + 1) * GROUPS) begin
      fail($sformatf("interleaved scans: %0d transfers, %0d candidates between the locked ones", transfer_tag.size(), candidates));
    end else begin
      bound = 2 * (finish - start) + 2 * candidates;
      per_locked = real'(transfer_edge[finish] - transfer_edge[start]) / real'(finish - start - candidates);
      note($sformatf("locked track between scans: %0d clk_pri cycles for %0d descriptors and %0d scan starts (rule %0d), %0.3f per locked descriptor",
                     transfer_edge[finish] - transfer_edge[start], finish - start, candidates, bound, per_locked));
      if (transfer_edge[finish] - transfer_edge[start] > bound)
        fail($sformatf("locked descriptors between scans took %0d clk_pri cycles, the rule allows %0d",
                       transfer_edge[finish] - transfer_edge[start], bound));
    end

    bound = -1;
    foreach (anomaly_seen[k]) begin
      if (anomaly_seen[k].time_value != late_time) continue;
      bound = anomaly_seen[k].edge_index - head_bound[late_time];
      note($sformatf("e at %010h behind a candidate: anomaly at most %0d clk_pri cycles after it became the head", late_time, bound));
      if (bound > 8) fail($sformatf("anomaly %010h of a candidate behind a scan left up to %0d clk_pri cycles after it became the head", late_time, bound));
    end
    if (bound < 0) fail($sformatf("no anomaly trigger for e at %010h", late_time));
    ahb_write(track_address(LOCKED, 'h00), 32'h0);
    ahb_write(track_address(SCANNING, 'h00), 32'h0);
  endtask

  task automatic test_workload();
    logic [31:0] value;
    real per_descriptor;
    longint env_latency_worst;
    planned_t plan [$];
    longint horizon;
    longint position;
    real per_interleaved;

    test_scan_backlog();
    test_interleaved_scans(per_interleaved);

    // Throughput with 256 queued descriptors of one locked track. The pulses are 127 units wide
    // and come 4,352 units apart, an interval whose width limit of 255 still holds them. The
    // limit stays until reset, so the track is kept apart from the emitter tracks below.
    setup_frontend(32'h0000_0803);
    setup_track(4, '{4352}, 'h40000);
    idle_cycles(8);
    stim.burst_pulses(2, 1000, 128);
    drain();
    expect_state(4, 2);
    pri_pause();
    stim.burst_pulses(256, 1000, 128);
    while (stim.cycle_queue.size() > 0) @(posedge clk_env);
    wait_env(30);
    if (paused_occupancy != 256 || queue_lost_model != 0) fail($sformatf("queue holds %0d descriptors before the drain", paused_occupancy));
    transfer_edge.delete();
    record_transfers = 1;
    pri_resume();
    drain();
    record_transfers = 0;
    if (transfer_edge.size() < 256) begin
      fail($sformatf("only %0d of 256 queued descriptors streamed", transfer_edge.size()));
      per_descriptor = 99.0;
    end else begin
      per_descriptor = real'(transfer_edge[255] - transfer_edge[0]) / 255.0;
    end
    note($sformatf("locked track: %0.3f clk_pri cycles per descriptor", per_descriptor));
    if (per_descriptor > 2.0) fail($sformatf("%0.3f clk_pri cycles per descriptor for a locked track", per_descriptor));

    // 256-pulse burst at the highest pulse rate
    ahb_write(32'h1018, 32'h0);
    stim.burst_pulses(256, 1500);
    drain();
    ahb_read(32'h1018, value);
    $display("FIGURE burst_lost %0d", value[15:0]);
    ahb_write(track_address(4, 'h00), 32'h0);

    // The same measurement with 256 acquisition candidates of track 5, whose 256-unit spacing
    // fits none of its eight intervals, so every candidate scans all eight slots. The figure
    // is the worst of both, and the specification's limit is judged on it by sign-off.
    setup_track(5, '{50000, 51000, 52000, 53000, 54000, 55000, 56000, 57000}, 10);
    idle_cycles(8);
    drain();
    pri_pause();
    stim.burst_pulses(256, 2500);
    while (stim.cycle_queue.size() > 0) @(posedge clk_env);
    wait_env(30);
    if (paused_occupancy != 256 || queue_lost_model != 0) fail($sformatf("queue holds %0d candidates before the drain", paused_occupancy));
    transfer_edge.delete();
    record_transfers = 1;
    pri_resume();
    drain();
    record_transfers = 0;
    if (transfer_edge.size() < 256) begin
      fail($sformatf("only %0d of 256 queued candidates streamed", transfer_edge.size()));
    end else begin
      real per_candidate;
      per_candidate = real'(transfer_edge[255] - transfer_edge[0]) / 255.0;
      note($sformatf("acquisition candidates: %0.3f clk_pri cycles per descriptor", per_candidate));
      if (per_candidate > 15.945) fail($sformatf("%0.3f clk_pri cycles per acquisition candidate over the burst, above 15.945", per_candidate));
      if (per_candidate > per_descriptor) per_descriptor = per_candidate;
    end
    if (per_interleaved > per_descriptor) per_descriptor = per_interleaved;
    if (mm.state[5] != 1 || mm.retired[$].tag != 8'h45) fail("model: the burst was not taken as candidates of track 5");
    ahb_write(track_address(5, 'h00), 32'h0);
    $display("FIGURE pri_cycles_per_descriptor %0.3f", per_descriptor);

    // mixed emitters over a tracked noise floor, with random stream stalls
    setup_frontend(32'h0000_0401);
    setup_track(0, '{280 * 32, 344 * 32, 408 * 32}, 256, 0, 'hFFFFF, 1600, 2400);
    setup_track(1, '{470 * 32}, 256, 1000, 2000, -3400, -2600);
    setup_track(2, '{375 * 32, 375 * 32, 530 * 32}, 256, 0, 'hFFFFF, 5600, 6400);
    setup_track(3, '{12345}, 50, 0, 'hFFFFF, 9600, 10400);
    stim.noise_level = 'h100;
    ready_mode = 1;
    ready_percent = 75;
    idle_cycles(20);
    position = next_sample() + 64;
    horizon = position + 12000;
    begin
      longint at;
      int pattern0 [3] = '{280, 344, 408};
      int pattern2 [3] = '{375, 375, 530};
      int count;
      at = position;
      count = 0;
      while (at < horizon) begin
        plan.push_back('{start: at, length: 20, step: 2000});
        at += pattern0[count % 3];
        count++;
      end
      at = position + 97;
      count = 0;
      while (at < horizon) begin
        plan.push_back('{start: at, length: 40, step: (count % 5 == 4) ? -1000 : -3000});
        at += 470;
        count++;
      end
      at = position + 211;
      count = 0;
      while (at < horizon) begin
        plan.push_back('{start: at, length: 12, step: 6000});
        at += pattern2[count % 3];
        count++;
      end
      at = position + 150;
      while (at < horizon) begin
        plan.push_back('{start: at, length: 8, step: 10000});
        at += $urandom_range(900, 300);
      end
      for (int a = 1; a < plan.size(); a++) begin
        planned_t item;
        int b;
        item = plan[a];
        b = a - 1;
        while (b >= 0 && plan[b].start > item.start) begin
          plan[b + 1] = plan[b];
          b--;
        end
        plan[b + 1] = item;
      end
      at = 0;
      foreach (plan[k]) begin
        if (plan[k].start < at) continue;
        pulse_at(plan[k].start, plan[k].length, 'h4000 + 16'($urandom_range('h1000, 0)), plan[k].step);
        at = plan[k].start + plan[k].length + 24;
      end
    end
    drain();
    ready_mode = 0;
    stim.noise_level = 0;
    idle_cycles(800);
    drain();

    // latency to the queue, measured by stopping clk_env one edge at a time
    env_latency_worst = 0;
    for (int lane = 0; lane < 4; lane++) begin
      longint start;
      longint trailing;
      longint capture_edge;
      longint seen;
      int extra;
      start = ((next_sample() + 64) & ~longint'(3)) + lane;
      pulse_at(start, 24, 'h4000, 20000);
      trailing = (start + 24 + 3) / 4;
      capture_edge = env_release_edge + 3 + trailing;
      env_edge_limit = capture_edge + 10;
      wait (env_edges == env_edge_limit);
      seen = stream_received;
      extra = 10;
      forever begin
        wait_pri(32);
        if (stream_received > seen) break;
        if (extra >= 24) begin
          fail("descriptor not seen within 24 clk_env edges of its trailing sample");
          break;
        end
        extra++;
        env_edge_limit = capture_edge + extra;
        wait (env_edges == env_edge_limit);
      end
      env_edge_limit = NO_LIMIT;
      if (extra < 14) fail($sformatf("descriptor reached the read side %0d clk_env edges after its trailing sample, before its queue write", extra));
      if (extra > env_latency_worst) env_latency_worst = extra;
      drain();
    end
    $display("FIGURE env_latency_cycles %0d", env_latency_worst);
    $display("FIGURE pri_latency_cycles %0d", pri_latency_worst);
    if (env_latency_worst > 16) fail("front-end latency above 16 clk_env cycles");
    if (pri_latency_worst > 8) fail("queue head to trigger above 8 clk_pri cycles");
    if (pri_latency_worst < 0) fail("no anomaly in the workload to time");
  endtask

  // one stimulus that the model turns into exactly one descriptor
  task automatic single_pulse(int unsigned magnitudes [$], int offset_lane);
    longint count_before;
    longint start;
    count_before = fe.descriptor_count;
    start = ((next_sample() + 48) & ~longint'(3)) + offset_lane;
    stim.pad_to(start);
    foreach (magnitudes[k]) stim.push_sample(magnitudes[k]);
    stim.flush_wave();
    idle_cycles(12);
    while (stim.cycle_queue.size() > 0) @(posedge clk_env);
    if (fe.descriptor_count != count_before + 1)
      fail($sformatf("model gave %0d descriptors for one dipped pulse", fe.descriptor_count - count_before));
  endtask

  task automatic test_frontend();
    int unsigned shape [$];
    logic [31:0] value;

    // thresholds follow F_(c-3): a floor step 1 to 6 cycles ahead of a pulse
    setup_frontend(32'h0000_0001);
    for (int distance = 1; distance <= 6; distance++) begin
      longint step_cycle;
      stim.idle_cycles(2);
      step_cycle = next_sample() / 4;
      repeat (4 * 40) stim.push_sample('h100);
      repeat (4 * distance) stim.push_sample('h600);
      repeat (24) stim.push_sample('h4000);
      repeat (4 * 12) stim.push_sample('h600);
      repeat (4 * 20) stim.push_sample('h100);
      stim.flush_wave();
    end

    // cycle minimum in lane 3 alone
    // A ramp slower than the high offset brings the floor to 0x1000 without a pulse. Smoothed
    // lanes 0x1000, 0x1000, 0x1000, 0x0C00 then put it at 0x0C00, so the 0x1600 level three
    // cycles later crosses the high threshold. From a floor of 0x1000 it would cross a cycle later.
    stim.idle_cycles(2);
    for (int level = 'h100; level <= 'h1000; level += 'h100) repeat (4) stim.push_sample(level);
    repeat (4 * 8) stim.push_sample('h1000);
    repeat (3) stim.push_sample('h1000);
    stim.push_sample('h0000);
    repeat (4 * 5) stim.push_sample('h1600);
    repeat (4 * 20) stim.push_sample('h0000);
    stim.flush_wave();
    idle_cycles(20);
    drain();

    // floor readback after it settles on a constant level
    ahb_write(32'h1000, 32'h0000_0201);
    repeat (4 * 80) stim.push_sample('h0155);
    stim.flush_wave();
    // the level outlasts the write, whose exact cycle is not known
    while (stim.cycle_queue.size() > 40) @(posedge clk_env);
    ahb_write(32'h1000, 32'h0000_0203);
    drain();
    ahb_read(32'h100C, value);
    if (value !== 32'(fe.floor_value)) fail($sformatf("FE_FLOOR %h after a constant level, model %h", value, fe.floor_value));
    ahb_write(32'h100C, 32'h0);

    // varied pulses over a tracked floor
    setup_frontend(32'h0000_0301);
    idle_cycles(4);
    stim.noise_level = 'h60;
    idle_cycles(40);
    for (int p = 0; p < 32; p++) begin
      int length;
      int slope;
      length = (p < 10) ? p + 1 : $urandom_range(70, 11);
      slope = (p % 3 == 0) ? int'($urandom_range(200, 0)) - 100 : 0;
      pulse_at(next_sample() + $urandom_range(90, 28), length, $urandom_range('h9000, 'h0A00),
               int'($urandom_range(24000, 0)) - 12000, slope);
    end

    // chirp saturation and a pulse whose smp_valid drops for one cycle
    stim.pad_to((next_sample() + 64) & ~longint'(3));
    stim.phase_step = -32768;
    repeat (20) stim.push_sample('h5000);
    stim.phase_step = 32767;
    repeat (20) stim.push_sample('h5000);
    stim.flush_wave();
    stim.pad_to((next_sample() + 64) & ~longint'(3));
    repeat (20) stim.push_sample('h5000);
    stim.phase_step = -32768;
    repeat (20) stim.push_sample('h5000);
    stim.flush_wave();
    stim.pad_to((next_sample() + 64) & ~longint'(3));
    stim.phase_step = 700;
    repeat (24) stim.push_sample('h6000);
    repeat (4) stim.push_sample('h6000, 0);
    repeat (24) stim.push_sample('h6000);
    stim.flush_wave();
    stim.pad_to((next_sample() + 64) & ~longint'(3));
    repeat (24) stim.push_sample('h6000);
    repeat (8) stim.push_sample('h6000, 0);
    repeat (24) stim.push_sample('h6000);
    stim.flush_wave();
    idle_cycles(40);
    drain();

    // FE_STATUS during a long pulse
    pulse_at(next_sample() + 40, 1600, 'h5000, 1234);
    wait_sample(next_sample() - 800);
    ahb_check(32'h101C, 32'h1, 32'h1);
    drain();
    ahb_check(32'h101C, 32'h0, 32'h1);

    // one-sample dips against thresholds 120 and 100
    stim.noise_level = 0;
    idle_cycles(20);
    ahb_write(32'h1000, 32'h0000_0303);
    ahb_write(32'h100C, 32'h0);
    ahb_write(32'h1004, 120);
    ahb_write(32'h1008, 100);
    idle_cycles(20);
    ahb_check(32'h100C, 32'h0);
    for (int lane = 0; lane < 4; lane++) begin
      shape.delete();
      repeat (12) shape.push_back(125);
      shape.push_back(5);
      shape.push_back(245);
      repeat (12) shape.push_back(125);
      single_pulse(shape, lane);
    end
    for (int lane = 0; lane < 4; lane++) begin
      shape.delete();
      repeat (12) shape.push_back(125);
      shape.push_back(25);
      shape.push_back(225);
      repeat (12) shape.push_back(125);
      single_pulse(shape, lane);
    end
    shape.delete();
    repeat (12) shape.push_back(125);
    shape.push_back(29);
    shape.push_back(221);
    repeat (12) shape.push_back(125);
    single_pulse(shape, 1);
    for (int lane = 0; lane < 4; lane++) begin
      shape.delete();
      repeat (8) shape.push_back(96);
      shape.push_back(196);
      shape.push_back(0);
      shape.push_back(300);
      repeat (12) shape.push_back(125);
      single_pulse(shape, lane);
    end
    drain();

    // disabled front end ignores pulses, floor readback while held
    ahb_write(32'h1000, 32'h0000_0302);
    pulse_at(next_sample() + 40, 30, 'h4000, 100);
    idle_cycles(30);
    drain();
    ahb_write(32'h100C, 32'h0012_3456);
    idle_cycles(8);
    ahb_check(32'h100C, 32'h0012_3456);
    ahb_write(32'h1004, 32'h0000_0300);
    ahb_write(32'h1008, 32'h0000_0100);
    ahb_write(32'h1000, 32'h0000_0303);
    idle_cycles(8);
    for (int p = 0; p < 6; p++) pulse_at(next_sample() + 40 + p, 20 + 3 * p, 'h3000 + 'h800 * p, 500 * p);
    drain();
    ahb_write(32'h100C, 32'h0);
    ahb_write(32'h1000, 32'h0000_0501);
    stim.noise_level = 'h200;
    idle_cycles(60);
    for (int p = 0; p < 6; p++) pulse_at(next_sample() + 40 + p, 17 + 5 * p, 'h4000, -900 * p);
    drain();
  endtask

  task automatic test_missing_long();
    longint unsigned t4;
    longint carrier_start;
    longint first_missing;

    setup_frontend(32'h0000_0803);
    setup_track(0, '{60000}, 1024, 0, 'hFFFFF, 500, 1500);
    idle_cycles(8);
    begin
      longint base;
      base = next_sample() + 64;
      pulse_at(base, 16, 'h4000, 1000);
      pulse_at(base + 1875, 16, 'h4000, 1000);
    end
    drain();
    expect_state(0, 2);

    // 1 us pulses starting just inside each end of the window
    pulse_at_time(time_wrap(mm.low_edge[0] + 96), 550, 1000);
    drain();
    pulse_at_time(time_wrap(mm.deadline(0) - 96), 550, 1000);
    drain();

    // the same on the first and the last unit of the window
    if (((mm.low_edge[0] + 16) & 31) != 0) fail("stimulus: window edge between pulse times");
    begin
      longint unsigned window_edge;
      window_edge = mm.low_edge[0];
      pulse_at_time(window_edge, 550, 1000);
      drain();
      if (mm.last_match[0] != window_edge) fail("model: pulse on the window's first unit did not match");
      window_edge = mm.deadline(0);
      pulse_at_time(window_edge, 550, 1000);
      drain();
      if (mm.last_match[0] != window_edge) fail("model: pulse on the window's last unit did not match");
    end
    t4 = mm.last_match[0];
    ahb_write(track_address(0, 'h00), 32'h0);
    if (missing_seen.size() != 0) fail("missing-pulse trigger during a long pulse inside its window");
    if (mm.match_count[0] != 4) fail($sformatf("model: %0d matches of the long pulses", mm.match_count[0]));
    ahb_check(track_address(0, 'h1C), 4);
    ahb_check(track_address(0, 'h18), 0);

    // a carrier past the width limit while another track's windows pass
    setup_track(1, '{48000}, 1024, 0, 'hFFFFF, 2500, 3500);
    begin
      longint base;
      base = next_sample() + 64;
      pulse_at(base, 16, 'h4000, 3000);
      pulse_at(base + 1500, 16, 'h4000, 3000);
    end
    drain();
    expect_state(1, 2);
    ahb_write(track_address(0, 'h00), 32'h0);
    first_missing = missing_seen.size();
    carrier_start = sample_for_time(time_wrap(mm.last_match[1] + 16000));
    pulse_at(carrier_start, 4 * 8300, 'h4000, 6000);
    wait_sample(carrier_start + 4000);
    ahb_check(32'h101C, 32'h1, 32'h1);
    pulse_at(next_sample() + 400, 30, 'h4000, 6000);
    drain();
    mm.advance_to(time_wrap(now_time() - 16384));
    if (missing_seen.size() - first_missing != 4) fail($sformatf("%0d missing-pulse triggers during the carrier, expected 4", missing_seen.size() - first_missing));
    for (longint k = first_missing; k < missing_seen.size(); k++) begin
      longint cycle;
      real latency;
      cycle = longint'(((missing_seen[k].time_value - fe.offset) & TIME_MASK) / 128) + 1;
      if (!cycle_capture_time.exists(cycle)) continue;
      latency = (missing_seen[k].at - cycle_capture_time[cycle]) / PRI_PERIOD;
      note($sformatf("missing-pulse trigger %0.1f clk_pri cycles after its deadline reached the pins", latency));
      if (latency > 48.0 || latency < 0.0) fail($sformatf("missing-pulse trigger %0.1f clk_pri cycles after its deadline", latency));
    end
    ahb_write(track_address(1, 'h00), 32'h0);
  endtask

  task automatic test_acquire();
    longint unsigned pattern3 [$] = '{40000, 48000, 56000};
    longint unsigned pattern4 [$] = '{20000, 20000, 20000, 26016};

    setup_frontend(32'h0000_0803);
    idle_cycles(8);

    // three-interval stagger from every start position
    for (int start = 0; start < 3; start++) begin
      longint at;
      int step;
      step = 1000 + 2000 * start;
      setup_track(start, pattern3, 1000, 0, 'hFFFFF, step - 500, step + 500);
      at = next_sample() + 64;
      for (int p = 0; p < 7; p++) begin
        pulse_at(at, 16, 'h4000, step);
        at += longint'(pattern3[(start + p) % 3] / 32);
      end
      drain();
      expect_state(start, 2, (start + 6) % 3);
      ahb_write(track_address(start, 'h00), 32'h20);
      ahb_check(track_address(start, 'h1C), 5);
      ahb_check(track_address(start, 'h18), 0);
    end

    // 100, 100, 100, 130 locks only at its true slot
    for (int start = 0; start < 4; start++) begin
      longint at;
      int step;
      int track;
      track = 3 + start;
      step = 7000 + 2000 * start;
      setup_track(track, pattern4, 500, 0, 'hFFFFF, step - 500, step + 500);
      at = next_sample() + 64;
      for (int p = 0; p < 9; p++) begin
        pulse_at(at, 16, 'h4000, step);
        at += longint'(pattern4[(start + p) % 4] / 32);
      end
      drain();
      expect_state(track, 2, (start + 8) % 4);
      ahb_write(track_address(track, 'h00), 32'h30);
      ahb_check(track_address(track, 'h18), 0);
    end

    // bank flip: at once in ACQUIRE, at the pattern wrap when LOCKED
    write_pattern(7, 0, '{30016});
    write_pattern(7, 1, '{36000, 38016});
    write_pattern(7, 0, '{30016, 42016, 46016});
    ahb_write(track_address(7, 'h04), 500);
    ahb_write(track_address(7, 'h10), {16'(16500), 16'(15500)});
    ahb_write(track_address(7, 'h00), 32'h0000_0121);
    ahb_write(track_address(7, 'h00), 32'h0000_0123);
    begin
      longint at;
      at = next_sample() + 64;
      pulse_at(at, 16, 'h4000, 16000);
      pulse_at(at + 36000 / 32, 16, 'h4000, 16000);
    end
    drain();
    expect_state(7, 2);
    for (int p = 0; p < 9; p++) begin
      if (p == 2) ahb_write(track_address(7, 'h00), 32'h0000_0121);
      pulse_for_track(7, 16, 16000);
      drain();
    end
    if (mm.bank[7] != 0) fail("model: bank flip of a locked track never took effect");
    expect_state(7, 2, mm.slot[7]);
    ahb_check(track_address(7, 'h14), 32'h0, 32'h4);
    ahb_check(track_address(7, 'h18), 0);
    ahb_write(track_address(7, 'h00), 32'h0);

    // Spacings that fit the tolerance exactly, or miss it by one unit. A rise of 2100 over
    // the 2048 threshold gives a fraction of 31, so every time of arrival has its five low
    // bits set. The second interval is long, so no deadline follows the lock.
    begin
      longint first;
      longint unsigned spacing;
      int adjust [3] = '{100, -101, 101};
      spacing = 32 * 1000;
      for (int i = 0; i < tracks; i++)
        setup_track(i, '{spacing - 100, 32'h4000_0000}, 100, 0, 'hFFFFF, 1000 + 2000 * i - 500, 1000 + 2000 * i + 500);
      first = (next_sample() + 64 + 15) & ~longint'(15);
      for (int p = 0; p < 2; p++)
        for (int i = 0; i < tracks; i++) pulse_at(first + 1000 * p + 40 * i, 20, 8400, 1000 + 2000 * i);
      drain();
      if ((time_wrap(mm.last_match[0] - spacing) & 511) != 511) fail("stimulus: first edge without its low bits set");
      for (int i = 0; i < tracks; i++) expect_state(i, 2, 1);
      for (int i = 0; i < tracks; i++) ahb_write(track_address(i, 'h00), 32'h0);

      // the other end of the tolerance, and one unit outside either end
      for (int i = 0; i < 3; i++)
        setup_track(i, '{spacing + adjust[i], 32'h4000_0000}, 100, 0, 'hFFFFF, 1000 + 2000 * i - 500, 1000 + 2000 * i + 500);
      first = (next_sample() + 64 + 15) & ~longint'(15);
      for (int p = 0; p < 2; p++)
        for (int i = 0; i < 3; i++) pulse_at(first + 1000 * p + 40 * i, 20, 8400, 1000 + 2000 * i);
      drain();
      expect_state(0, 2, 1);
      expect_state(1, 1);
      expect_state(2, 1);
      for (int i = 0; i < 3; i++) ahb_write(track_address(i, 'h00), 32'h0);
    end
  endtask

  // TRK_TOL written to a LOCKED track between two on-time pulses
  task automatic tolerance_step(int i, int unsigned tolerance, int pulses);
    longint unsigned expected;
    logic [31:0] low_word;
    longint misses_before;
    longint old_tolerance;
    expected = time_wrap(mm.low_edge[i] + mm.half_width[i]);
    old_tolerance = mm.half_width[i];
    misses_before = mm.miss_count[i];
    ahb_write(track_address(i, 'h04), tolerance);
    ahb_read(track_address(i, 'h20), low_word);
    if (low_word !== 32'(expected - tolerance))
      fail($sformatf("TRK_TOL %0d to %0d on a LOCKED track: TRK_WINDOW_LO %08h, expected %08h (expected arrival %010h less the new half-width)",
                     old_tolerance, tolerance, low_word, 32'(expected - tolerance), expected));
    for (int p = 0; p < pulses; p++) begin
      longint unsigned on_time;
      int unsigned matches_before;
      on_time = time_wrap(mm.low_edge[i] + mm.half_width[i]);
      matches_before = mm.match_count[i];
      pulse_for_track(i, 16, 4000);
      drain();
      if (mm.match_count[i] != matches_before + 1) fail($sformatf("model: on-time pulse at %010h did not match track %0d", on_time, i));
    end
    if (mm.miss_count[i] != misses_before) fail($sformatf("model: track %0d missed after the TRK_TOL write", i));
    check_status(i);
  endtask

  // half-width 1,000 cut to 300 on track 0, and 300 to 250 on track 1
  task automatic test_tolerance_change();
    int unsigned old_tolerance [2] = '{1000, 300};
    int unsigned new_tolerance [2] = '{300, 250};
    for (int i = 0; i < 2; i++) begin
      longint strobes_before;
      bit settled;
      setup_track(i, '{20000}, old_tolerance[i], 0, 'hFFFFF, 3500, 4500);
      begin
        longint at;
        at = next_sample() + 64;
        pulse_at(at, 16, 'h4000, 4000);
        pulse_at(at + 625, 16, 'h4000, 4000);
      end
      drain();
      expect_state(i, 2);
      pulse_for_track(i, 16, 4000);
      drain();
      strobes_before = missing_seen.size();
      tolerance_step(i, new_tolerance[i], 3);
      if (missing_seen.size() != strobes_before)
        fail($sformatf("%0d missing-pulse triggers after TRK_TOL %0d to %0d on LOCKED track %0d, whose pulses all came on time",
                       missing_seen.size() - strobes_before, old_tolerance[i], new_tolerance[i], i));
      settle_track(i, settled);
      ahb_write(track_address(i, 'h00), 32'h0);
    end
  endtask

  task automatic test_anomaly();
    longint unsigned centre;
    longint base;

    setup_frontend(32'h0000_0803);
    setup_track(0, '{64000}, 4096, 200, 700, 500, 1500);
    setup_track(1, '{64000}, 4096, 200, 700, 2500, 3500);
    idle_cycles(8);
    latency_strict = 1;
    base = next_sample() + 64;
    pulse_at(base, 10, 'h4000, 1000);
    pulse_at(base + 40, 10, 'h4000, 3000);
    pulse_at(base + 2000, 10, 'h4000, 1000);
    pulse_at(base + 2040, 10, 'h4000, 3000);
    drain();
    expect_state(0, 2);
    expect_state(1, 2);

    // a pulse of track 1 inside track 0's window, then a misfit that leaves the window open
    centre = time_wrap(mm.low_edge[0] + mm.half_width[0]);
    pulse_at_time(time_wrap(centre - 1500), 10, 3000);
    pulse_at_time(centre, 24, 1000);
    pulse_at_time(time_wrap(centre + 2500), 10, 1000);
    drain();
    if (mm.anomalies.size() != 1) fail($sformatf("model: %0d anomalies, the stimulus expected 1", mm.anomalies.size()));
    if (mm.match_count[0] != 1 || mm.match_count[1] != 1) fail("model: window tests did not match both tracks");

    // anomaly while the stream is stalled and its FIFO overflows
    stream_strict = 0;
    ready_mode = 2;
    centre = time_wrap(mm.low_edge[0] + mm.half_width[0]);
    begin
      longint at;
      at = sample_for_time(centre) - 14 * 24;
      for (int p = 0; p < 12; p++) pulse_at(at + 24 * p, 8, 'h4000, 20000);
    end
    pulse_at_time(centre, 10, 9000);
    pulse_at_time(time_wrap(centre + 2500), 10, 1000);
    while (stim.cycle_queue.size() > 0) @(posedge clk_env);
    wait_env(80);
    ready_mode = 0;
    drain();
    ahb_write(track_address(0, 'h00), 32'h0);
    ahb_write(track_address(1, 'h00), 32'h0);
    if (stream_skipped == 0) fail("the stalled stream lost nothing");
  endtask

  // With clk_pri stopped, the queue takes the first and the locking candidate of track 6,
  // a few pulses that no track takes, a misfit inside track 0's window, and then a pulse past
  // the deadlines of tracks 0 and 1 that lies in track 5's window with the wrong frequency.
  // On restart the acquisition scan, the two advances and the anomaly meet in the matcher.
  // The misfit is an anomaly with no advance pending, so it leaves exactly three cycles after
  // it became the head, and the next head comes two cycles after it at the earliest. Its strobe
  // therefore bounds the last anomaly's head cycle from the pins.
  task automatic test_backlog_meetings(int length, int fillers);
    longint unsigned pattern [$];
    longint unsigned deadlines [2];
    longint unsigned anomaly_time;
    longint unsigned misfit_time;
    longint base;
    longint candidate;
    longint strobes_before;
    longint anomalies_before;

    for (int i = 0; i < 2; i++)
      setup_track(i, '{64000}, 2048, 0, 'hFFFFF, 1000 + 2000 * i - 500, 1000 + 2000 * i + 500);
    setup_track(5, '{64000}, 2048, 0, 'hFFFFF, 10500, 11500);
    base = next_sample() + 64;
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 2; i++) pulse_at(base + 2000 * p + 40 * i, 12, 'h4000, 1000 + 2000 * i);
      pulse_at(base + 2000 * p + 140, 12, 'h4000, 11000);
    end
    drain();
    for (int i = 0; i < 2; i++) deadlines[i] = mm.deadline(i);
    if (mm.state[0] != 2 || mm.state[1] != 2 || mm.state[5] != 2) fail("model: tracks 0, 1 and 5 not locked");
    for (int j = 0; j < length; j++) pattern.push_back(32 * (600 + 3400 * j));
    setup_track(6, pattern, 256, 0, 'hFFFFF, 12500, 13500);

    // backlog
    pri_pause();
    candidate = sample_for_time(time_wrap(mm.low_edge[0] - 1024)) - 24 * fillers;
    anomaly_time = time_wrap(mm.low_edge[5] + mm.half_width[5]);
    misfit_time = time_wrap(mm.low_edge[0] + 512);
    for (int i = 0; i < 2; i++)
      if (time_later(misfit_time, deadlines[i])) fail("stimulus: misfit behind a deadline");
    pulse_at(candidate - 600, 12, 'h4000, 13000);
    pulse_at(candidate, 12, 'h4000, 13000);
    for (int f = 0; f < fillers - 1; f++) pulse_at(candidate + 24 * (f + 1), 8, 'h4000, 20000);
    pulse_at_time(misfit_time, 12, 20000);
    pulse_at_time(anomaly_time, 12, 20000);
    idle_cycles(16);
    while (stim.cycle_queue.size() > 0) @(posedge clk_env);
    while (commit_queue.size() > 0) @(posedge clk_env);
    wait_env(4);
    strobes_before = missing_seen.size();
    anomalies_before = anomaly_seen.size();
    pri_resume();
    drain();

    // the last anomaly against the specified bound, from the misfit's strobe
    if (anomaly_seen.size() != anomalies_before + 2 || anomaly_seen[anomalies_before].time_value != misfit_time
        || anomaly_seen[anomalies_before + 1].time_value != anomaly_time) begin
      fail("backlog: the misfit and the anomaly did not both leave, in order");
    end else begin
      longint bound;
      bound = anomaly_seen[anomalies_before + 1].edge_index - (anomaly_seen[anomalies_before].edge_index - 3 + 2);
      note($sformatf("backlog anomaly at most %0d clk_pri cycles after it became the head (%0d from its queue write)",
                     bound, anomaly_seen[anomalies_before + 1].edge_index - head_bound[anomaly_time]));
      if (bound > 8) fail($sformatf("backlog anomaly %010h left up to %0d clk_pri cycles after it became the head", anomaly_time, bound));
    end

    // lock from the delayed read, one strobe for the step with the earliest deadline
    if (mm.anomalies.size() < 2 || mm.anomalies[$ - 1] != misfit_time || mm.anomalies[$] != anomaly_time)
      fail("model: no misfit and anomaly behind the backlog");
    expect_state(6, 2, 1);
    if (status_known(6)) begin
      ahb_check(track_address(6, 'h20), mm.low_edge[6][31:0]);
      ahb_check(track_address(6, 'h24), mm.low_edge[6][39:32]);
    end
    if (missing_seen.size() == strobes_before) fail("no missing-pulse trigger after the backlog");
    else if (missing_seen[strobes_before].time_value != deadlines[0])
      fail($sformatf("missing-pulse trigger at %010h after the backlog, earliest deadline %010h",
                     missing_seen[strobes_before].time_value, deadlines[0]));
    for (longint k = strobes_before; k < missing_seen.size(); k++)
      if (missing_seen[k].time_value == deadlines[1])
        fail($sformatf("second missing-pulse trigger for one watermark step, at %010h", deadlines[1]));
    for (int i = 0; i < 2; i++) ahb_check(track_address(i, 'h18), mm.miss_count[i]);
    for (int i = 0; i < 7; i++) ahb_write(track_address(i, 'h00), 32'h0);
  endtask

  // With the high offset at 200 and the low offset at 100, samples of 803 and 403 in lane 3 and
  // lane 0 rise at lane 0 of the given cycle and fall in its lane 3, so the next pulse can
  // start two cycles later. The phase step changes at lane 0, so a pulse four cycles later
  // leaves this one's leading window, and its frequency, alone.
  function automatic void short_pulse_in_cycle(longint cycle, int step);
    stim.pad_to(4 * cycle - 1);
    stim.push_sample(803);
    stim.phase_step = step;
    stim.push_sample(403);
    stim.flush_wave();
  endfunction

  // Ten candidates of track 4 whose spacings fit no interval queue behind a0, so c0's locking
  // scan of track 0 waits behind theirs. p follows c0 by one interval and fails track 0's limits.
  task automatic test_backlog_order(int rounds);
    longint unsigned stagger [$] = '{50000, 51000, 52000, 53000, 54000, 55000, 56000, 57000};

    setup_frontend(32'h0000_0803, 200, 100);
    for (int round = 0; round < rounds; round++) begin
      longint c;
      longint unsigned c0_time;
      longint unsigned p_time;
      longint anomalies_before;
      bit settled;

      setup_track(0, '{4400}, 200, 0, 'hFFFFF, 0, 200);
      setup_track(4, stagger, 10, 0, 'hFFFFF, -15000, -13000);
      idle_cycles(8);
      c = (next_sample() + 4 * 16 + 4 * round) / 4;
      short_pulse_in_cycle(c, 100);
      for (int k = 0; k < 10; k++) short_pulse_in_cycle(c + 8 + 2 * k, -14000);
      short_pulse_in_cycle(c + 34, 100);
      short_pulse_in_cycle(c + 68, 1000);
      anomalies_before = anomaly_seen.size();
      drain();

      c0_time = mm.source[$ - 1].toa;
      p_time = mm.source[$].toa;
      if (mm.retired[$ - 1].tag != 8'h40 || mm.state[0] != 2 || mm.anomalies.size() == 0 || mm.anomalies[$] != p_time)
        fail("model: c0 did not lock track 0 ahead of p's anomaly");
      if (anomaly_seen.size() == anomalies_before)
        fail($sformatf("backlog order, round %0d: no anomaly trigger for p at %010h, which lies in the window [%010h, %010h] that c0 at %010h locked and fails track 0's frequency limits",
                       round, p_time, time_wrap(c0_time + 4400 - 200), time_wrap(c0_time + 4400 + 200), c0_time));
      settle_track(0, settled);
      ahb_write(track_address(0, 'h00), 32'h0);
      ahb_write(track_address(4, 'h00), 32'h0);
    end
  endtask

  // Track 0 has a window over every pulse below, and tracks 6 and 7 are in ACQUIRE with eight
  // intervals. Queued in this order: a first candidate of track 7, 30 candidates of track 6 that
  // each scan eight slots, a second candidate of track 7 whose take starts a scan, and misfits
  // before that scan's hold time. TRK_TOL of track 7 is written while its scan is pending, and
  // the moment of the write moves from point to point. Every anomaly must leave within 8 cycles
  // of becoming the head, and the head cycles come from the stream.
  task automatic test_tolerance_during_scan(int points, realtime first_delay, realtime step);
    localparam int BACKLOG = 30;
    localparam int MISFITS = 24;
    longint unsigned stagger [$] = '{50000, 51000, 52000, 53000, 54000, 55000, 56000, 57000};
    longint unsigned misfit_time;
    longint base;
    int late;
    int worst;

    setup_frontend(32'h0000_0803, 200, 100);
    setup_track(0, '{20000}, 'h80_0000, 0, 'hFFFFF, 0, 200);
    idle_cycles(8);
    base = (next_sample() + 64) / 4;
    short_pulse_in_cycle(base, 100);
    short_pulse_in_cycle(base + 156, 100);
    short_pulse_in_cycle(base + 200, 30000);
    drain();
    expect_state(0, 2);
    misfit_time = mm.source[$].toa;
    if (mm.anomalies.size() == 0 || mm.anomalies[$] != misfit_time) fail("model: the misfit alone in track 0's window gave no anomaly");
    calibrate_stream_offset(misfit_time);

    late = 0;
    worst = 0;
    for (int point = 0; point < points; point++) begin
      longint first_entry;
      longint second_entry;
      longint anomalies_before;
      longint unsigned hold_interval;
      longint unsigned hold_time;
      realtime delay;
      int point_worst;

      // both tracks restart with TRK_TOL 10
      if (point == 0) begin
        setup_track(6, stagger, 10, 0, 'hFFFFF, -11000, -9000);
        setup_track(7, stagger, 10, 0, 'hFFFFF, -21000, -19000);
      end else begin
        for (int i = 6; i < 8; i++) ahb_write(track_address(i, 'h00), 32'h0);
        ahb_write(track_address(7, 'h04), 10);
        for (int i = 6; i < 8; i++) ahb_write(track_address(i, 'h00), 32'h71);
      end
      idle_cycles(8);
      first_entry = mm.retired.size();
      second_entry = first_entry + BACKLOG + 1;
      anomalies_before = anomaly_seen.size();
      base = (next_sample() + 64) / 4;
      short_pulse_in_cycle(base, -20000);
      for (int k = 0; k < BACKLOG; k++) short_pulse_in_cycle(base + 4 + 2 * k, -10000);
      short_pulse_in_cycle(base + 2 * BACKLOG + 6, -20000);
      for (int k = 0; k < MISFITS; k++) short_pulse_in_cycle(base + 2 * BACKLOG + 10 + 2 * k, 30000);

      // write issued after the stream copy of the last candidate of track 6
      while (stream_pointer < second_entry) @(negedge clk_pri);
      delay = first_delay + step * point;
      #(delay);
      ahb_write(track_address(7, 'h04), 32'h17);
      drain();

      // the plan from the model
      if (mm.retired.size() != second_entry + MISFITS + 1 || mm.retired[first_entry].tag != 8'h47
          || mm.retired[second_entry].tag != 8'h47 || mm.retired[second_entry - 1].tag != 8'h46) begin
        fail("stimulus: the candidates of tracks 6 and 7 did not queue as planned");
        continue;
      end
      hold_interval = (mm.width_ceiling[7] == 0) ? 0 : mm.width_ceiling[7] + mm.INTERVAL_MARGIN;
      hold_time = time_wrap(mm.source[second_entry].toa + hold_interval - 10);
      if (!time_later(hold_time, mm.source[$].toa)) fail("stimulus: the last misfit is not before the hold time of track 7's scan");
      for (longint k = first_entry; k < mm.retired.size(); k++)
        if (!mm.retired[k].anomaly) fail($sformatf("model: %010h is not an anomaly", mm.source[k].toa));
      if (anomaly_seen.size() - anomalies_before != BACKLOG + MISFITS + 2)
        fail($sformatf("%0d anomaly triggers with TRK_TOL written during a scan, expected %0d", anomaly_seen.size() - anomalies_before, BACKLOG + MISFITS + 2));

      // every anomaly from its earliest head cycle
      point_worst = 0;
      for (longint k = anomalies_before; k < anomaly_seen.size(); k++) begin
        longint bound;
        longint unsigned toa;
        toa = anomaly_seen[k].time_value;
        if (!head_bound.exists(toa)) continue;
        bound = anomaly_seen[k].edge_index - head_bound[toa];
        if (bound > point_worst) point_worst = bound;
        if (bound > 8)
          sweep_fault(late, $sformatf("TRK_TOL of track 7 issued %0.0f ns after the last candidate of track 6 streamed: anomaly %010h left up to %0d clk_pri cycles after it became the head",
                                      delay, toa, bound));
      end
      note($sformatf("TRK_TOL of track 7 issued %0.0f ns after the last candidate of track 6 streamed: anomalies at most %0d clk_pri cycles after their head cycles",
                     delay, point_worst));
      if (point_worst > worst) worst = point_worst;
    end
    note($sformatf("TRK_TOL written during a scan: anomalies at most %0d clk_pri cycles after their head cycles over %0d points", worst, points));
    if (late > 1) fail($sformatf("%0d anomalies later than 8 clk_pri cycles over %0d TRK_TOL writes during a scan", late, points));
    for (int i = 0; i < 8; i++) ahb_write(track_address(i, 'h00), 32'h0);
  endtask

  // twelve deadlines passing in one watermark step
  task automatic test_twelve_deadlines();
    longint strobes_before;
    int unsigned misses_before [16];
    int used;
    longint base;
    longint unsigned earliest;

    // Tracks 0 and 1 were given intervals shorter than the long pulse below, and only a reset
    // lets their width limits reach it again.
    pri_reset_assert();
    wait_pri(10);
    pri_reset_release();
    wait_domain_released(1);

    latency_strict = 1;
    used = (tracks < 12) ? tracks : 12;
    for (int i = 0; i < used; i++)
      setup_track(i, '{8000 * 32}, 768 * 32, 0, 'hFFFFF, 1000 + 1500 * i - 500, 1000 + 1500 * i + 500);
    base = next_sample() + 64;
    for (int i = 0; i < used; i++) pulse_at(base + 128 * i, 8, 'h4000, 1000 + 1500 * i);
    for (int i = 0; i < used; i++) pulse_at(base + 8000 + 128 * i, 8, 'h4000, 1000 + 1500 * i);
    drain();
    earliest = mm.deadline(0);
    for (int i = 0; i < used; i++) begin
      if (mm.state[i] != 2) fail($sformatf("model: track %0d not locked", i));
      if (time_later(earliest, mm.deadline(i))) earliest = mm.deadline(i);
    end
    strobes_before = missing_seen.size();
    for (int i = 0; i < used; i++) misses_before[i] = mm.miss_count[i];
    pulse_at(base + 16000 + 704, 4000, 'h4000, -20000);
    drain();
    wait_env(60);
    mm.advance_to(time_wrap(now_time() - 16384));
    if (missing_seen.size() != strobes_before + 1)
      fail($sformatf("%0d missing-pulse triggers for one watermark step", missing_seen.size() - strobes_before));
    else if (missing_seen[strobes_before].time_value != earliest)
      fail($sformatf("missing-pulse trigger at %010h, earliest deadline %010h", missing_seen[strobes_before].time_value, earliest));
    for (int i = 0; i < used; i++) begin
      if (mm.miss_count[i] != misses_before[i] + 1) fail($sformatf("model: track %0d missed %0d times", i, mm.miss_count[i] - misses_before[i]));
      ahb_check(track_address(i, 'h18), mm.miss_count[i]);
    end
    for (int i = 0; i < used; i++) check_status(i);
    for (int i = 0; i < used; i++) ahb_write(track_address(i, 'h00), 32'h0);
  endtask

  // Deadlines one to ten units apart pass in one watermark step. The earliest is on track 5,
  // its time has bit 2 set, and track 1's deadline is one unit later.
  task automatic test_close_deadlines();
    int offsets [12] = '{7, 5, 9, 6, 8, 4, 10, 11, 12, 6, 13, 14};
    int unsigned misses_before [16];
    int used;
    longint base;
    longint strobes_before;
    longint unsigned earliest;

    latency_strict = 1;
    used = (tracks < 12) ? tracks : 12;
    for (int i = 0; i < used; i++)
      setup_track(i, '{256000 - 768 * i + offsets[i]}, 768 * 32, 0, 'hFFFFF, 1000 + 1500 * i - 500, 1000 + 1500 * i + 500);
    base = next_sample() + 64;
    for (int i = 0; i < used; i++) pulse_at(base + 24 * i, 8, 'h4000, 1000 + 1500 * i);
    for (int i = 0; i < used; i++) pulse_at(base + 8000 + 24 * i, 8, 'h4000, 1000 + 1500 * i);
    drain();
    earliest = mm.deadline(5);
    for (int i = 0; i < used; i++) begin
      if (mm.state[i] != 2) fail($sformatf("model: track %0d not locked", i));
      if (time_later(earliest, mm.deadline(i))) earliest = mm.deadline(i);
    end
    if (earliest != mm.deadline(5) || (earliest & 7) != 4 || mm.deadline(1) != time_wrap(earliest + 1))
      fail("stimulus: deadlines not in the planned order");
    strobes_before = missing_seen.size();
    for (int i = 0; i < used; i++) misses_before[i] = mm.miss_count[i];
    pulse_at(base + 16736, 4000, 'h4000, -20000);
    drain();
    wait_env(60);
    mm.advance_to(time_wrap(now_time() - 16384));
    if (missing_seen.size() != strobes_before + 1)
      fail($sformatf("%0d missing-pulse triggers for one watermark step", missing_seen.size() - strobes_before));
    else if (missing_seen[strobes_before].time_value != earliest)
      fail($sformatf("missing-pulse trigger at %010h, earliest deadline %010h", missing_seen[strobes_before].time_value, earliest));
    for (int i = 0; i < used; i++) begin
      if (mm.miss_count[i] != misses_before[i] + 1) fail($sformatf("model: track %0d missed %0d times", i, mm.miss_count[i] - misses_before[i]));
      ahb_check(track_address(i, 'h18), mm.miss_count[i]);
      check_status(i);
    end
    for (int i = 0; i < used; i++) ahb_write(track_address(i, 'h00), 32'h0);
  endtask

  // A pulse of magnitude 6,000 over the floor at 0 crosses the high offset 0x800 eleven units
  // after its first sample.
  function automatic void pulse_6000_at_time(longint unsigned toa, int length);
    pulse_at(longint'(((toa - 11 - fe.offset) & TIME_MASK) / 32), length, 6000, 1000);
  endfunction

  // Wider than the width limit and inside a locked window: the pulse releases the track while
  // it is open, and must still be judged against the window that held its leading edge.
  task automatic wide_probe(int i, longint start_offset, int length, string label);
    longint unsigned low_edge;
    longint unsigned deadline;
    longint unsigned toa;
    longint anomalies_before;
    longint strobes_before;
    bit strobed;

    low_edge = mm.low_edge[i];
    deadline = mm.deadline(i);
    anomalies_before = anomaly_seen.size();
    strobes_before = missing_seen.size();
    pulse_6000_at_time(time_wrap(low_edge + start_offset), length);
    drain();
    toa = mm.source[$].toa;
    if (mm.anomalies.size() == 0 || mm.anomalies[$] != toa)
      fail($sformatf("model: %s at %010h gave no anomaly", label, toa));
    if (anomaly_seen.size() == anomalies_before)
      fail($sformatf("%s %0d units wide at %010h in track %0d's window [%010h, %010h]: no anomaly trigger, expected one with that time",
                     label, mm.source[$].width, toa, i, low_edge, deadline));
    else if (anomaly_seen[anomalies_before].time_value != toa)
      fail($sformatf("%s at %010h: anomaly trigger at %010h", label, toa, anomaly_seen[anomalies_before].time_value));
    strobed = 0;
    for (longint k = strobes_before; k < missing_seen.size(); k++)
      if (missing_seen[k].time_value == deadline) strobed = 1;
    if (!strobed) fail($sformatf("%s at %010h: no missing-pulse trigger for the deadline %010h", label, toa, deadline));
  endtask

  // A wide pulse P from inside a window of track 0, then a short pulse Q that lies in no window.
  // The watermark can still show P open after P has been compared, and the window that passes
  // then is kept with P's time of arrival. Q must not take it for an anomaly. A strobe for Q is
  // counted and removed from the record, so the later anomalies are still compared in order.
  task automatic kept_window_case(longint start_offset, int length, ref int faults);
    longint unsigned low_edge;
    longint unsigned deadline;
    longint unsigned first_time;
    longint unsigned second_time;
    longint anomalies_before;
    longint strobes_before;
    bit strobed;

    low_edge = mm.low_edge[0];
    deadline = mm.deadline(0);
    anomalies_before = anomaly_seen.size();
    strobes_before = missing_seen.size();
    pulse_6000_at_time(time_wrap(low_edge + start_offset), length);
    pulse_6000_at_time(time_wrap(low_edge + start_offset + 32 * length + 5875), 6);
    pulse_6000_at_time(time_wrap(low_edge + mm.prefetch[0] + mm.half_width[0]), 6);
    drain();
    first_time = mm.source[$ - 2].toa;
    second_time = mm.source[$ - 1].toa;
    if (mm.retired[$ - 2].anomaly != 1 || mm.retired[$ - 1].anomaly != 0 || mm.retired[$].tag != 8'h00)
      fail($sformatf("model: P at %010h, Q at %010h and the next pulse not an anomaly, a pulse outside the windows and a match",
                     first_time, second_time));

    if (anomaly_seen.size() == anomalies_before || anomaly_seen[anomalies_before].time_value != first_time)
      fail($sformatf("P %0d units wide at %010h in [%010h, %010h]: no anomaly trigger with its time",
                     mm.source[$ - 2].width, first_time, low_edge, deadline));
    for (longint k = anomalies_before; k < anomaly_seen.size(); k++) begin
      if (anomaly_seen[k].time_value != second_time) continue;
      sweep_fault(faults, $sformatf("Q at %010h, in no window, gave an anomaly trigger after P %0d units wide at %010h in [%010h, %010h]",
                                    second_time, mm.source[$ - 2].width, first_time, low_edge, deadline));
      if (k >= anomaly_checked) anomaly_seen.delete(k);
      break;
    end
    strobed = 0;
    for (longint k = strobes_before; k < missing_seen.size(); k++)
      if (missing_seen[k].time_value == deadline) strobed = 1;
    if (!strobed) fail($sformatf("P at %010h: no missing-pulse trigger for the deadline %010h", first_time, deadline));

    // a second match, so the misses never return the track to ACQUIRE
    pulse_6000_at_time(time_wrap(mm.low_edge[0] + mm.half_width[0]), 6);
    drain();
  endtask

  task automatic test_wide_in_window();
    int lengths [3] = '{62, 101, 142};
    longint offsets [4] = '{40, 150, 330, 560};
    int unsigned misses_before;
    bit settled;

    // 6-sample pulses of about 330 units under a width limit of 400
    setup_frontend(32'h0000_0803);
    setup_track(0, '{20000}, 300, 0, 400);
    idle_cycles(8);
    begin
      longint base;
      base = next_sample() + 64;
      pulse_at(base, 6, 6000, 1000);
      pulse_at(base + 625, 6, 6000, 1000);
    end
    drain();
    expect_state(0, 2);

    // 2,048 units from 150 units into the window, then 2,000, 3,300 and 4,600 units from
    // four starts. Two on-time pulses follow each probe, so the misses never return the
    // track to ACQUIRE.
    wide_probe(0, 150, 62, "wide pulse");
    for (int w = 0; w < 3; w++) begin
      for (int k = 0; k < 4; k++) begin
        for (int m = 0; m < 2; m++) begin
          pulse_6000_at_time(time_wrap(mm.low_edge[0] + mm.half_width[0]), 6);
          drain();
        end
        wide_probe(0, offsets[k], lengths[w], "wide pulse");
      end
    end

    // P from 500 to 3,000 units wide at 40 starts across the window
    begin
      int faults;
      faults = 0;
      for (int m = 0; m < 2; m++) begin
        pulse_6000_at_time(time_wrap(mm.low_edge[0] + mm.half_width[0]), 6);
        drain();
      end
      for (int k = 0; k < 40; k++) kept_window_case(32 + 14 * k, 14 + 2 * ((23 * k) % 40), faults);
      note($sformatf("kept window: %0d of 40 pulses outside the windows gave an anomaly trigger", faults));
      if (faults > 1) fail($sformatf("kept window: %0d of 40 pulses outside the windows gave an anomaly trigger", faults));
    end
    if (mm.state[0] != 2) fail("model: track 0 lost its lock during the wide pulses");
    check_status(0);
    settle_track(0, settled);
    ahb_write(track_address(0, 'h00), 32'h0);

    // A carrier from inside a window, closed by force after 8,192 cycles. The interval is
    // long enough that the three deadlines passed under it keep the track LOCKED.
    setup_track(1, '{400000}, 300, 0, 400);
    begin
      longint base;
      base = next_sample() + 64;
      pulse_at(base, 6, 6000, 1000);
      pulse_at(base + 12500, 6, 6000, 1000);
    end
    drain();
    expect_state(1, 2);
    misses_before = mm.miss_count[1];
    wide_probe(1, 200, 4 * 8220, "carrier");
    if (mm.state[1] != 2 || mm.miss_count[1] != misses_before + 3)
      fail($sformatf("model: carrier left track 1 in state %0d after %0d misses", mm.state[1], mm.miss_count[1] - misses_before));
    settle_track(1, settled);
    ahb_write(track_address(1, 'h00), 32'h0);
  endtask

  // Track 0 (one interval of 14,000 units, TRK_TOL 200) is locked, and tracks 1 to 6 (eight
  // intervals, TRK_TOL 10) each take a first candidate and, about 31,000 units later, a second
  // one whose take starts a scan of eight slots. The last one lies 2,410 units or more before
  // track 0's deadline, and no pulse follows. The strobe for that deadline must leave within
  // 26 clk_env plus 11 clk_pri cycles of the capture of the first sample past it.
  task automatic test_missing_after_scans(int points, int step);
    longint unsigned stagger [$] = '{50000, 51000, 52000, 53000, 54000, 55000, 56000, 57000};
    longint first_offset [6] = '{0, 1600, 3200, 4800, 6400, 8000};
    longint second_offset [6] = '{31034, 32366, 33746, 35107, 36412, 37790};
    longint unsigned deadline;
    realtime limit;
    realtime worst;
    int late;

    limit = 26.0 * env_period + 11.0 * PRI_PERIOD;
    setup_frontend(32'h0000_0803);
    setup_track(0, '{14000}, 200, 0, 'hFFFFF, -100, 100);
    for (int i = 1; i <= 6; i++) setup_track(i, stagger, 10, 0, 'hFFFFF, -21000 + 2000 * i, -20000 + 2000 * i);
    idle_cycles(8);
    deadline = 0;
    worst = 0.0;
    late = 0;
    for (int point = 0; point < points; point++) begin
      longint unsigned first_time;
      longint unsigned lock_time;
      longint first_past;
      longint strobes_before;
      longint retired_before;
      longint base;
      int found;
      realtime lag;

      // Tracks 1 to 6 restart, and the next point starts after track 0's fourth miss, which
      // returns it to ACQUIRE.
      if (point > 0) begin
        for (int i = 1; i <= 6; i++) begin
          ahb_write(track_address(i, 'h00), 32'h0);
          ahb_write(track_address(i, 'h00), 32'h71);
        end
      end
      base = next_sample() + 64;
      if (point > 0 && base < sample_for_time(time_wrap(deadline + 43000))) base = sample_for_time(time_wrap(deadline + 43000));
      strobes_before = missing_seen.size();
      retired_before = mm.retired.size();

      // first candidates, lock of track 0, second candidates
      first_time = time_wrap(fe.sample_time(base) - 16);
      for (int i = 1; i <= 6; i++) pulse_at_time(time_wrap(first_time + first_offset[i - 1]), 4, -20500 + 2000 * i);
      pulse_at_time(time_wrap(first_time + 12000), 4, 0);
      lock_time = time_wrap(fe.sample_time(sample_for_time(time_wrap(first_time + 26000))) - 16);
      pulse_at_time(lock_time, 4, 0);
      deadline = time_wrap(lock_time + 14000 + 200);
      for (int i = 1; i <= 6; i++)
        pulse_at_time(time_wrap(deadline - 40200 - step * point + second_offset[i - 1]), 4, -20500 + 2000 * i);
      drain();
      if (mm.state[0] != 2 || mm.deadline(0) != deadline) fail($sformatf("model: track 0 not locked with the deadline %010h", deadline));
      wait_sample(sample_for_time(time_wrap(deadline + 14000)));
      wait_pri(100);

      // the plan from the model
      first_past = longint'(((deadline - fe.offset) & TIME_MASK) / 32) + 1;
      if (mm.retired.size() != retired_before + 14) begin
        fail("stimulus: track 0 and the candidates of tracks 1 to 6 did not go as planned");
        continue;
      end
      for (int k = 0; k < 6; k++) begin
        fe_descriptor_t d;
        d = mm.source[retired_before + 8 + k];
        if (mm.retired[retired_before + 8 + k].tag != 8'h41 + k || d.trailing_cycle + 14 >= first_past / 4)
          fail($sformatf("stimulus: second candidate of track %0d at %010h is not written before the capture of the first sample past %010h",
                         k + 1, d.toa, deadline));
      end

      // The bench samples the strobe half a clk_pri period after the edge that launches it.
      found = -1;
      for (longint k = strobes_before; k < missing_seen.size(); k++) if (missing_seen[k].time_value == deadline) found = k;
      if (found < 0 || !cycle_capture_time.exists(first_past / 4)) begin
        fail($sformatf("no missing-pulse trigger for %010h behind the scans of tracks 1 to 6", deadline));
        continue;
      end
      lag = missing_seen[found].at - PRI_PERIOD / 2.0 - cycle_capture_time[first_past / 4];
      note($sformatf("missing-pulse trigger for %010h behind six scans %0.1f clk_env cycles after the capture of the first sample past it",
                     deadline, lag / env_period));
      if (lag > worst) worst = lag;
      if (lag > limit + 0.01)
        sweep_fault(late, $sformatf("missing-pulse trigger for %010h left %0.0f ns after the capture of the first sample past it, bound %0.0f ns (26 clk_env plus 11 clk_pri cycles)",
                                    deadline, lag, limit));
    end
    note($sformatf("missing-pulse triggers behind six scans: worst %0.1f clk_env cycles after the capture, bound %0.1f", worst / env_period, limit / env_period));
    if (late > 1) fail($sformatf("%0d of %0d missing-pulse triggers behind scans later than 26 clk_env plus 11 clk_pri cycles", late, points));

    // track 0 back in ACQUIRE before it is disabled
    wait_sample(sample_for_time(time_wrap(deadline + 42000 + 16384 + 4096)));
    for (int i = 0; i <= 6; i++) ahb_write(track_address(i, 'h00), 32'h0);
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    int last;
    last = tracks - 1;

    // reset values
    ahb_check(32'h0000, 32'h5044_5701);
    ahb_check(32'h0004, 32'h0);
    ahb_check(32'h1000, 32'h0000_0800);
    ahb_check(32'h1004, 32'h0000_0800);
    ahb_check(32'h1008, 32'h0000_0400);
    ahb_check(32'h100C, 32'h0);
    ahb_check(32'h1010, 32'h0);
    ahb_check(32'h1014, 32'h0);
    ahb_check(32'h1018, 32'h0);
    ahb_check(32'h101C, 32'h0);
    ahb_check(32'h2000, 32'h0);
    ahb_check(32'h2004, 32'h0);
    for (int i = 0; i < tracks; i++) begin
      ahb_check(track_address(i, 'h00), 32'h0);
      if (i != 0 && i != last) continue;
      ahb_check(track_address(i, 'h04), 32'h0);
      ahb_check(track_address(i, 'h08), 32'h0);
      ahb_check(track_address(i, 'h0C), 32'h000F_FFFF);
      ahb_check(track_address(i, 'h10), 32'h7FFF_8000);
      ahb_check(track_address(i, 'h14), 32'h0);
      ahb_check(track_address(i, 'h18), 32'h0);
      ahb_check(track_address(i, 'h1C), 32'h0);
      ahb_check(track_address(i, 'h20), 32'h0);
      ahb_check(track_address(i, 'h24), 32'h0);
    end

    // zero-wait IDLE and BUSY
    @(negedge hclk);
    hsel = 1'b1;
    htrans = IDLE;
    haddr = 32'h1000;
    @(negedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("IDLE transfer not answered with a zero-wait OKAY");
    htrans = BUSY;
    @(negedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("BUSY transfer not answered with a zero-wait OKAY");
    hsel = 1'b0;
    htrans = IDLE;

    // read and write, unlisted bits read 0
    ahb_write(32'h1004, 32'hFFFF_FFFF);
    ahb_check(32'h1004, 32'h0000_FFFF);
    ahb_write(32'h1008, 32'h1234_5678);
    ahb_check(32'h1008, 32'h0000_5678);
    ahb_write(32'h100C, 32'hFFFF_FFFF);
    ahb_check(32'h100C, 32'h00FF_FFFF);
    ahb_write(32'h1000, 32'hFFFF_FFFE);
    ahb_check(32'h1000, 32'h0000_0F02);
    ahb_write(32'h1000, 32'h0000_0800);
    ahb_write(32'h100C, 32'h0);
    ahb_write(32'h1004, 32'h800);
    ahb_write(32'h1008, 32'h400);
    ahb_write(32'h1010, 32'hDEAD_BEEF);
    ahb_check(32'h1010, 32'hDEAD_BEEF);
    ahb_write(32'h1014, 32'hFFFF_FF00);
    ahb_check(32'h1014, 32'h0000_0000);
    for (int i = 0; i < tracks; i += (i == 0) ? last : 1) begin
      ahb_write(track_address(i, 'h04), 32'hFFFF_FFFF);
      ahb_check(track_address(i, 'h04), 32'h00FF_FFFF);
      ahb_write(track_address(i, 'h08), 32'hFFFF_FFFF);
      ahb_check(track_address(i, 'h08), 32'h000F_FFFF);
      ahb_write(track_address(i, 'h0C), 32'h0000_1234);
      ahb_check(track_address(i, 'h0C), 32'h0000_1234);
      ahb_write(track_address(i, 'h10), 32'h1234_8765);
      ahb_check(track_address(i, 'h10), 32'h1234_8765);
      ahb_write(track_address(i, 'h00), 32'hFFFF_FFF4);
      ahb_check(track_address(i, 'h00), 32'h0000_0770);
      ahb_write(track_address(i, 'h00), 32'h0);
      if (i == last) break;
    end

    // bank flip on a disabled track: at once, and the track stays DISABLED
    ahb_write(track_address(last, 'h00), 32'h2);
    check_status(last);
    ahb_write(track_address(last, 'h00), 32'h0);
    check_status(last);

    // read-only registers ignore writes
    ahb_write(32'h0000, 32'h0);
    ahb_check(32'h0000, 32'h5044_5701);
    ahb_write(32'h0008, 32'h0);
    ahb_check(32'h0008, 32'(tracks));
    ahb_write(32'h101C, 32'hFFFF_FFFF);
    ahb_check(32'h101C, 32'h0);
    ahb_write(32'h2004, 32'hFFFF_FFFF);
    ahb_check(32'h2004, 32'h0);
    ahb_write(track_address(0, 'h14), 32'hFFFF_FFFF);
    ahb_check(track_address(0, 'h14), 32'h0);
    ahb_read(track_address(0, 'h20), value);
    ahb_write(track_address(0, 'h20), ~value);
    ahb_check(track_address(0, 'h20), value);

    // ERROR responses
    ahb_expect_error(0, 32'h1004, 3'd0);
    ahb_expect_error(1, 32'h1004, 3'd1);
    ahb_expect_error(0, 32'h2400, 3'd3);
    ahb_expect_error(1, 32'h1006);
    ahb_expect_error(0, 32'h1001);
    ahb_expect_error(0, 32'h000C);
    ahb_expect_error(1, 32'h1020);
    ahb_expect_error(0, 32'h2008);
    ahb_expect_error(0, 32'h2428);
    ahb_expect_error(0, 32'h3000);
    ahb_expect_error(1, 32'h6000);
    ahb_expect_error(0, 32'h9000);
    ahb_expect_error(0, 32'hE000);
    ahb_expect_error(1, 32'h8000);
    ahb_expect_error(1, 32'hC004);
    if (tracks < 16) begin
      ahb_expect_error(0, track_address(tracks, 'h00));
      ahb_expect_error(1, track_address(tracks, 'h04));
      ahb_expect_error(1, 32'h4000 + 4 * (tracks << 4));
      ahb_expect_error(0, 32'h8000 + 4 * (tracks << 5));
    end
    ahb_check(32'h1004, 32'h800);

    // HRDATA after a stagger write and after an hclk register write. The stagger word is 2^20,
    // whose width bound lies far above 1234, so TRK_WMAX still reads 1234 below.
    ahb_check(track_address(0, 'h0C), 32'h0000_1234);
    ahb_write(32'h4000, 32'h0010_0000);
    ahb_check(track_address(last, 'h10), 32'h1234_8765);
    ahb_write(32'h0004, 32'hFFFF_FFFF);
    ahb_write(32'h0000, 32'h0);

    // HRDATA after hclk register writes that follow a write to each crossing region
    ahb_check(32'h0000, 32'h5044_5701);
    ahb_write(32'h1004, 32'h800);
    ahb_write(32'h0008, 32'h0);
    ahb_write(32'h0004, 32'hFFFF_FFFF);
    ahb_check(track_address(0, 'h0C), 32'h0000_1234);
    ahb_write(32'h4000, 32'h0010_0000);
    ahb_write(32'h0000, 32'hFFFF_FFFF);
    ahb_write(track_address(last, 'h08), 32'h000F_FFFF);
    ahb_write(32'h1018, 32'h0);
    ahb_write(32'h0004, 32'h0);
    ahb_check(32'h0004, 32'h0);
    ahb_check(32'h0000, 32'h5044_5701);
    ahb_check(32'h0008, 32'(tracks));

    // stagger SRAM
    for (int w = 0; w < 16; w++) begin
      ahb_write(32'h4000 + 4 * w, 32'h1000_0001 * (w + 1));
      ahb_write(32'h4000 + 4 * ((last << 4) | w), ~(32'h0101_0101 * (w + 3)));
    end
    for (int i = 1; i < last; i++) ahb_write(32'h4000 + 4 * ((i << 4) | (i & 15)), 32'hC0DE_0000 + i);
    for (int w = 0; w < 16; w++) begin
      ahb_check(32'h4000 + 4 * w, 32'h1000_0001 * (w + 1));
      ahb_check(32'h4000 + 4 * ((last << 4) | w), ~(32'h0101_0101 * (w + 3)));
    end
    for (int i = 1; i < last; i++) ahb_check(32'h4000 + 4 * ((i << 4) | (i & 15)), 32'hC0DE_0000 + i);

    // interval and descriptor history after match_count, write-clear counters
    setup_frontend(32'h0000_0803);
    setup_track(1, '{20000}, 500, 0, 'hFFFFF, 500, 1500);
    idle_cycles(8);
    begin
      longint base;
      base = next_sample() + 64;
      pulse_at(base, 16, 'h4000, 1000);
      pulse_at(base + 625, 16, 'h4000, 1000);
    end
    for (int p = 0; p < 6; p++) begin
      drain(20);
      pulse_for_track(1, 16, 1000);
    end
    drain();
    check_interval_history(1, 6);
    check_history(8);
    ahb_write(track_address(1, 'h00), 32'h0);
    ahb_check(track_address(1, 'h1C), 6);
    ahb_write(track_address(1, 'h1C), 32'h0);
    ahb_check(track_address(1, 'h1C), 32'h0);

    // snapshot: word 0 of the oldest entry, then the entry is overwritten before words 1 to 3
    stim.burst_pulses(520, 4000);
    drain();
    check_history(2);
    begin
      int entry;
      logic [127:0] old_bits;
      logic [127:0] bits;
      entry = int'(mm.history_count % 512);
      old_bits = mm.history[entry];
      ahb_read(32'hC000 + 16 * entry, bits[31:0]);
      pulse_at(next_sample() + 32, 20, 'h4000, 4000);
      drain();
      for (int k = 1; k < 4; k++) ahb_read(32'hC000 + 16 * entry + 4 * k, bits[32*k +: 32]);
      if (bits !== old_bits) fail($sformatf("history snapshot %s, expected %s", describe(bits, 0), describe(old_bits, 0)));
      for (int k = 0; k < 4; k++) ahb_read(32'hC000 + 16 * entry + 4 * k, bits[32*k +: 32]);
      if (bits !== mm.history[entry]) fail($sformatf("history entry %s, expected %s", describe(bits, 0), describe(mm.history[entry], 0)));
    end

    // words 1 to 3 of another entry return the snapshot of the last word 0
    begin
      int newest;
      int older;
      logic [127:0] bits;
      newest = int'((mm.history_count - 1) % 512);
      older = int'((mm.history_count - 2) % 512);
      if (mm.history[newest][127:32] === mm.history[older][127:32]) fail("stimulus: history entries alike");
      ahb_read(32'hC000 + 16 * newest, bits[31:0]);
      for (int k = 1; k < 4; k++) ahb_read(32'hC000 + 16 * older + 4 * k, bits[32*k +: 32]);
      if (bits !== mm.history[newest]) fail($sformatf("history snapshot %s, expected %s", describe(bits, 0), describe(mm.history[newest], 0)));
      ahb_read(32'hC000 + 16 * older, bits[31:0]);
      for (int k = 3; k > 0; k--) ahb_read(32'hC000 + 16 * newest + 4 * k, bits[32*k +: 32]);
      if (bits !== mm.history[older]) fail($sformatf("history snapshot %s, expected %s", describe(bits, 0), describe(mm.history[older], 0)));
    end
  endtask

  task automatic test_reset_env();
    longint reset_sample;
    logic [31:0] rdata;
    bit error;

    setup_frontend(32'h0000_0803);
    setup_track(0, '{64000}, 2048, 0, 'hFFFFF, 500, 1500);
    setup_track(1, '{80000}, 2048, 0, 'hFFFFF, 2500, 3500);
    idle_cycles(8);
    begin
      longint base;
      base = next_sample() + 64;
      pulse_at(base, 12, 'h4000, 1000);
      pulse_at(base + 100, 12, 'h4000, 3000);
      pulse_at(base + 2000, 12, 'h4000, 1000);
      pulse_at(base + 2600, 12, 'h4000, 3000);
    end
    drain();
    pulse_for_track(0, 12, 1000);
    pulse_for_track(1, 12, 3000);
    drain();
    expect_state(0, 2);
    expect_state(1, 2);

    // reset with one pulse open and one waiting for its queue write
    reset_sample = quiet_sample(next_sample() + 100, 24000);
    pulse_at(reset_sample - 48, 8, 'h4000, 20000);
    pulse_at(reset_sample - 16, 400, 'h4000, 20000);
    wait_sample(reset_sample);
    mm.advance_to(time_wrap(now_time() - 4096));
    env_reset_assert();
    pulse_at(0, 16, 'h4000, 1000);
    repeat (4) @(negedge hclk);
    ahb_check(32'h0004, 32'h1, 32'h1);
    ahb_expect_error(1, 32'h1004);
    ahb_expect_error(0, 32'h101C);
    ahb_check(track_address(0, 'h04), 2048);
    wait_env(20);
    env_reset_release();
    @(negedge hclk);
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = 32'h1004;
    hwrite = 1'b1;
    hsize = 3'd2;
    ahb_write_driven(32'h1004, 32'h0000_0900, error);
    note($sformatf("write in the first hclk cycle after rst_env_n: %s", error ? "ERROR" : "OKAY"));
    begin
      int polls;
      polls = 0;
      do begin
        ahb_read(32'h0004, rdata);
        polls++;
      end while (rdata[0] && polls < 50);
      if (rdata[0]) fail("clk_env domain still in reset");
    end
    ahb_write(32'h1008, 32'h0000_0420);
    ahb_check(32'h1008, 32'h0000_0420);
    ahb_check(32'h1004, error ? 32'h800 : 32'h900);
    ahb_check(32'h1000, 32'h0000_0800);
    ahb_check(32'h100C, 32'h0);
    ahb_check(32'h1018, 32'h0);
    ahb_check(track_address(0, 'h04), 2048);
    ahb_check(track_address(1, 'h0C), mm.width_max[1]);
    ahb_check(track_address(0, 'h14), 32'h1, 32'h00FF_0003);
    ahb_check(track_address(1, 'h14), 32'h1, 32'h00FF_0003);
    ahb_check(32'h4000, 32'(64000));

    // acquire again on the restarted time base
    setup_frontend(32'h0000_0803);
    idle_cycles(8);
    begin
      longint base;
      base = next_sample() + 64;
      pulse_at(base, 12, 'h4000, 1000);
      pulse_at(base + 2000, 12, 'h4000, 1000);
    end
    drain();
    expect_state(0, 2);
    for (int p = 0; p < 3; p++) begin
      pulse_for_track(0, 12, 1000);
      drain(20);
    end

    // reset with one pulse open alone in flight
    // The pulse is open for 60 cycles before the reset, so the watermark that marks it open
    // has reached clk_pri.
    reset_sample = quiet_sample(next_sample() + 300, 24000);
    pulse_at(reset_sample - 240, 400, 'h4000, 1000);
    wait_sample(reset_sample);
    mm.advance_to(time_wrap(now_time() - 4096));
    env_reset_assert();
    wait_env(20);
    env_reset_release();
    wait_env(40);
    ahb_check(track_address(0, 'h14), 32'h1, 32'h00FF_0003);
    setup_frontend(32'h0000_0803);
    idle_cycles(8);
    begin
      longint base;
      base = next_sample() + 64;
      pulse_at(base, 12, 'h4000, 1000);
      pulse_at(base + 2000, 12, 'h4000, 1000);
    end
    drain();
    expect_state(0, 2);
    for (int p = 0; p < 3; p++) begin
      pulse_for_track(0, 12, 1000);
      drain(20);
    end
    ahb_write(track_address(0, 'h00), 32'h0);
    ahb_write(track_address(1, 'h00), 32'h0);
  endtask

  task automatic test_reset_pri();
    logic [31:0] value;
    longint unsigned hist_before;

    setup_frontend(32'h0000_0803);
    setup_track(0, '{64000}, 2048, 0, 'hFFFFF, 500, 1500);
    write_pattern(5, 1, '{32'h5555_0000, 32'h5555_0001});
    idle_cycles(8);
    begin
      longint base;
      base = next_sample() + 64;
      pulse_at(base, 12, 'h4000, 1000);
      pulse_at(base + 2000, 12, 'h4000, 1000);
    end
    drain();
    pulse_for_track(0, 12, 1000);
    drain();
    expect_state(0, 2);

    // stream FIFO holding descriptors when rst_pri_n falls
    ready_mode = 2;
    for (int p = 0; p < 5; p++) pulse_at(next_sample() + 24, 8, 'h4000, 20000);
    while (stim.cycle_queue.size() > 0) @(posedge clk_env);
    wait_env(40);
    wait_sample(quiet_sample(next_sample(), 24000));
    mm.advance_to(time_wrap(now_time() - 4096));
    pri_reset_assert();
    ready_mode = 0;
    for (int p = 0; p < 4; p++) pulse_at(next_sample() + 24, 8, 'h4000, 20000);
    repeat (4) @(negedge hclk);
    ahb_check(32'h0004, 32'h2, 32'h2);
    ahb_expect_error(0, track_address(0, 'h04));
    ahb_expect_error(1, 32'h4000);
    ahb_expect_error(0, 32'h2004);
    ahb_check(32'h1004, 32'h800);
    drain(40);
    wait_pri(10);
    pri_reset_release();

    // first cycles after the release: stream ready, registers at reset values
    begin
      int polls;
      polls = 0;
      do begin
        ahb_read(32'h0004, value);
        polls++;
      end while (value[1] && polls < 50);
      if (value[1]) fail("clk_pri domain still in reset");
    end
    ahb_check(track_address(0, 'h00), 32'h0);
    ahb_check(track_address(0, 'h04), 32'h0);
    ahb_check(track_address(0, 'h14), 32'h0);
    ahb_check(32'h2004, 32'h0);
    ahb_check(32'h2000, 32'h0);
    ahb_check(32'h4000 + 4 * ((5 << 4) | 8), 32'h5555_0000);
    ahb_check(32'h1018, 32'h0);
    ahb_check(32'h1000, 32'h0000_0803);
    for (int p = 0; p < 4; p++) pulse_at(next_sample() + 24, 8, 'h4000, 20000);
    drain();
    setup_track(0, '{64000}, 2048, 0, 'hFFFFF, 500, 1500);
    begin
      longint base;
      base = next_sample() + 64;
      pulse_at(base, 12, 'h4000, 1000);
      pulse_at(base + 2000, 12, 'h4000, 1000);
    end
    drain();
    for (int p = 0; p < 2; p++) begin
      pulse_for_track(0, 12, 1000);
      drain(20);
    end
    expect_state(0, 2);
    check_history(3);
    ahb_write(track_address(0, 'h00), 32'h0);
  endtask

  task automatic test_reset_ahb();
    logic [31:0] rdata;
    bit error;

    setup_frontend(32'h0000_0803);
    setup_track(0, '{40000}, 2048, 0, 'hFFFFF, 500, 1500);
    ahb_write(32'h1008, 32'h0000_0410);
    idle_cycles(8);
    begin
      longint base;
      base = next_sample() + 64;
      pulse_at(base, 12, 'h4000, 1000);
      pulse_at(base + 1250, 12, 'h4000, 1000);
    end
    drain();
    pulse_for_track(0, 12, 1000);

    // hresetn during a crossing write, and an address phase while in reset
    @(negedge hclk);
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = track_address(2, 'h04);
    hwrite = 1'b1;
    hsize = 3'd2;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = IDLE;
    hwdata = 32'h0000_0111;
    if (hreadyout !== 1'b0) fail("HREADYOUT high in the first data-phase cycle");
    @(negedge hclk);
    hresetn = 1'b0;
    @(negedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("AHB slave not idle in reset");
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = track_address(3, 'h04);
    hwrite = 1'b1;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = IDLE;
    hwdata = 32'h0000_0333;
    repeat (4) begin
      @(negedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("AHB slave not idle in reset");
    end
    hresetn = 1'b1;
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = track_address(4, 'h04);
    hwrite = 1'b1;
    hsize = 3'd2;
    ahb_write_driven(track_address(4, 'h04), 32'h0000_0444, error);
    if (error) fail("first write after hresetn got ERROR");
    ahb_check(track_address(4, 'h04), 32'h0000_0444);
    ahb_read(track_address(2, 'h04), rdata);
    if (rdata !== 32'h0 && rdata !== 32'h111) fail($sformatf("interrupted write left TRK_TOL %h", rdata));
    mm.half_width[2] = rdata;
    ahb_check(track_address(3, 'h04), 32'h0);
    ahb_check(32'h1008, 32'h0000_0410);
    ahb_check(track_address(0, 'h04), 2048);
    drain();
    for (int p = 0; p < 3; p++) begin
      pulse_for_track(0, 12, 1000);
      drain(20);
    end
    expect_state(0, 2);
    ahb_write(track_address(0, 'h00), 32'h0);
  endtask

  task automatic wait_domain_released(int which);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      ahb_read(32'h0004, value);
      polls++;
    end while (value[which] && polls < 50);
    if (value[which]) fail($sformatf("%s domain still in reset", which ? "clk_pri" : "clk_env"));
  endtask

  task automatic test_reset_transfers();
    logic [31:0] word;
    logic [31:0] kept;

    // hresetn at each point of a window read crossing into clk_pri
    if (mm.low_edge[0][31:0] == 32'(mm.half_width[0])) fail("stimulus: window and tolerance alike");
    for (int delay = 0; delay < 7; delay++) begin
      @(negedge hclk);
      drive_address_phase(track_address(0, 'h20), 0);
      @(negedge hclk);
      hsel = 1'b0;
      htrans = IDLE;
      haddr = 32'h0;
      if (hreadyout !== 1'b0) fail("HREADYOUT high in the first data-phase cycle");
      repeat (delay) @(negedge hclk);
      hresetn = 1'b0;
      repeat (2) begin
        @(negedge hclk);
        if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("AHB slave not idle in reset");
      end
      hresetn = 1'b1;
      drive_address_phase(track_address(0, 'h04), 0);
      ahb_driven(AHB_CHECK, track_address(0, 'h04), 32'(mm.half_width[0]));
    end

    // A domain reset that falls on the address phase's edge holds the target in reset for
    // the whole transfer, so the transfer must end in ERROR and leave nothing behind.
    drain();
    @(negedge hclk);
    drive_address_phase(32'h1004, 1);
    env_reset_apply();
    ahb_driven(AHB_ERROR_WRITE, 32'h1004, 32'h0000_0123);
    wait_env(20);
    env_reset_release();
    wait_domain_released(0);
    ahb_check(32'h1004, 32'h0000_0800);

    word = 32'h4000 + 4 * ((5 << 4) | 8);
    ahb_read(word, kept);
    @(negedge hclk);
    drive_address_phase(word, 1);
    pri_reset_apply();
    ahb_driven(AHB_ERROR_WRITE, word, ~kept);
    wait_pri(20);
    pri_reset_release();
    wait_domain_released(1);
    ahb_check(word, kept);
  endtask

  // MEETINGS
  // The first fault of a sweep is reported in full and the rest are counted.
  function automatic void sweep_fault(ref int faults, input string message);
    if (faults == 0) fail(message);
    else note(message);
    faults++;
  endfunction

  // A domain reset asserted at each 3 ns step across a read of one of its registers. The read
  // must end OKAY with the value written before the reset, or ERROR.
  task automatic reset_read_sweep(bit pri_domain);
    logic [31:0] address;
    logic [31:0] written;
    string name;
    int completed;
    int errors_seen;
    int okay_seen;
    int faults;

    address = pri_domain ? track_address(0, 'h10) : 32'h1000;
    written = pri_domain ? 32'h0123_F456 : 32'h0000_0803;
    name = pri_domain ? "TRK_FREQ with rst_pri_n" : "FE_CTRL with rst_env_n";
    completed = 0;
    errors_seen = 0;
    okay_seen = 0;
    faults = 0;
    for (int point = 0; point < 100 && completed < 3; point++) begin
      logic [31:0] data;
      bit error;
      bit read_done;
      realtime delay;
      longint ticket;

      ahb_write(address, written);
      delay = 3.0 * point;
      read_done = 0;
      @(negedge hclk);
      drive_address_phase(address, 0);
      ticket = ahbq.issue(AHB_READ_ANY, address, 0, 32'hFFFF_FFFF, 3'd2, 1);
      fork
        begin
          wait (ahb_done >= ticket);
          read_done = 1;
        end
        begin
          #(delay);
          if (read_done) completed++;
          if (pri_domain) pri_reset_apply();
          else env_reset_apply();
        end
      join
      data = ahb_result_data;
      error = ahb_result_error;

      if (pri_domain) begin
        wait_pri(30);
        pri_reset_release();
      end else begin
        wait_env(30);
        env_reset_release();
      end
      wait_domain_released(pri_domain);

      if (error) errors_seen++;
      else okay_seen++;
      if (!error && data !== written)
        sweep_fault(faults, $sformatf("%s asserted %0.0f ns after the address phase of the read: OKAY with %08h, which the register never held (%08h written before the reset)",
                       name, delay, data, written));
    end
    note($sformatf("%s: %0d reads ended ERROR, %0d OKAY", name, errors_seen, okay_seen));
    if (faults > 1) fail($sformatf("%s: %0d of %0d reads ended OKAY with a value the register never held", name, faults, errors_seen + okay_seen));
    if (errors_seen == 0 || completed == 0) fail($sformatf("%s: the sweep did not cross the whole read", name));
  endtask

  // Waits for 'count' transfers after 'first' while the matcher model waits.
  task automatic wait_bypass_stream(int first, int count);
    int polls;
    polls = 0;
    while (bypass_stream.size() < first + count && polls < 400) begin
      @(posedge clk_pri);
      polls++;
    end
    if (bypass_stream.size() < first + count)
      fail($sformatf("%0d of %0d descriptors streamed", bypass_stream.size() - first, count));
  endtask

  // Track 0 locks on two pulses 9,000 units apart (8,992 at the sample grid). A third pulse
  // then matches, or its window passes empty, while TRK_CTRL is written with 0 at a swept
  // moment, or rst_env_n is asserted. Each outcome must come whole: a tag with its count,
  // status index and interval history entry, a strobe with its miss count and hit history.
  typedef enum int {MEET_MATCH, MEET_MISS, MEET_ENV_RESET} meeting_e;

  task automatic meeting_sweep(meeting_e kind, int points, realtime first_delay, realtime step);
    int outcomes [2] = '{0, 0};
    int unsigned count_before;
    int faults;
    string label;
    label = (kind == MEET_MATCH) ? "TRK_CTRL disable across a match" :
            (kind == MEET_MISS) ? "TRK_CTRL disable across a deadline advance" : "rst_env_n across a deadline advance";
    setup_frontend(32'h0000_0803);
    ahb_write(track_address(0, 'h18), 32'h0);
    ahb_write(track_address(0, 'h1C), 32'h0);
    setup_track(0, '{9000}, 300);
    count_before = 0;
    faults = 0;
    for (int point = 0; point < points; point++) begin
      longint base;
      int first;
      longint strobes_before;
      logic [31:0] status;
      logic [31:0] value;
      int index_before;
      longint unsigned second_time;
      longint unsigned deadline;
      realtime delay;
      bit happened;
      string with_strobe;

      if (point > 0) begin
        if (kind == MEET_ENV_RESET) setup_frontend(32'h0000_0803);
        else ahb_write(track_address(0, 'h00), 32'h1);
      end
      idle_cycles(2);
      first = bypass_stream.size();
      base = next_sample() + 16;
      pulse_at(base, 16, 'h4000, 1000);
      pulse_at(base + 281, 16, 'h4000, 1000);
      wait_bypass_stream(first, 2);
      ahb_read(track_address(0, 'h14), status);
      if (status[1:0] != 2'd2) begin
        fail($sformatf("%s: track 0 not locked by two pulses 8,992 units apart (TRK_STATUS %08h)", label, status));
        continue;
      end
      index_before = int'(status[28:24]);
      second_time = bypass_stream[first + 1].bits[39:0];
      deadline = time_wrap(second_time + 9000 + 300);
      strobes_before = missing_seen.size();

      delay = first_delay + step * point;
      if (kind == MEET_MATCH) begin
        pulse_at(base + 562, 16, 'h4000, 1000);
        wait_sample(base + 562 + 24);
      end else begin
        wait_sample(sample_for_time(deadline));
      end
      #(delay);
      if (kind == MEET_ENV_RESET) begin
        env_reset_apply();
        wait_env(30);
        env_reset_release();
        wait_domain_released(0);
      end else begin
        ahb_write(track_address(0, 'h00), 32'h0);
      end
      wait_env(40);

      if (kind == MEET_MATCH) begin
        logic [7:0] tag;
        wait_bypass_stream(first, 3);
        if (bypass_stream.size() < first + 3) continue;
        tag = bypass_stream[first + 2].tag;
        happened = tag == 8'h00;
        if (tag != 8'h00 && tag != 8'hFF) sweep_fault(faults, $sformatf("%s: tag %02h", label, tag));
        ahb_read(track_address(0, 'h1C), value);
        if (value != count_before + happened)
          sweep_fault(faults, $sformatf("%s at %0.1f ns: tag %02h with TRK_MATCHES %0d, expected %0d", label, delay, tag, value, count_before + happened));
        count_before = value;
        ahb_read(track_address(0, 'h14), status);
        if (int'(status[28:24]) != ((index_before + happened) & 31))
          sweep_fault(faults, $sformatf("%s at %0.1f ns: tag %02h with the interval history index at %0d, expected %0d",
                         label, delay, tag, status[28:24], (index_before + happened) & 31));
        if (happened) begin
          ahb_read(32'h8000 + 4 * index_before, value);
          if (value != 32'(bypass_stream[first + 2].bits[39:0] - second_time))
            sweep_fault(faults, $sformatf("%s at %0.1f ns: interval history entry %0d %0d, expected %0d", label, delay, index_before,
                           value, 32'(bypass_stream[first + 2].bits[39:0] - second_time)));
        end
      end else begin
        happened = 0;
        for (longint k = strobes_before; k < missing_seen.size(); k++)
          if (missing_seen[k].time_value == deadline) happened = 1;
        with_strobe = happened ? "with" : "without";
        ahb_read(track_address(0, 'h18), value);
        if (value != count_before + happened)
          sweep_fault(faults, $sformatf("%s at %0.1f ns: %s the missing-pulse trigger for %010h, TRK_MISSES %0d, expected %0d",
                         label, delay, with_strobe, deadline, value, count_before + happened));
        count_before = value;
        if (kind == MEET_MISS) begin
          ahb_read(track_address(0, 'h14), status);
          if (status[23:16] != (happened ? 8'hFE : 8'hFF))
            sweep_fault(faults, $sformatf("%s at %0.1f ns: %s the missing-pulse trigger, hit history %02h", label, delay, with_strobe, status[23:16]));
        end
      end
      outcomes[happened]++;
      if (kind != MEET_ENV_RESET) ahb_write(track_address(0, 'h00), 32'h0);
    end
    note($sformatf("%s: %0d points before, %0d after", label, outcomes[0], outcomes[1]));
    if (faults > 1) fail($sformatf("%s: %0d faults over %0d points", label, faults, points));
    if (outcomes[0] == 0 || outcomes[1] == 0) fail($sformatf("%s: the sweep did not cross the event", label));
    ahb_write(track_address(0, 'h00), 32'h0);
  endtask

  // Track 1 locks at 30,000 units, and track 0 (eight intervals, TRK_TOL 200) is locked by B,
  // whose take starts a scan. B lies in track 1's window and fails its limits. M, a match of
  // track 1, follows B by 1,600 units and is decided while B's scan is pending, with nothing
  // behind it. Without M, B itself waits for its scan. rst_env_n falls at a swept moment after
  // B's anomaly. The stream, PRI_HIST_COUNT, TRK_MATCHES and the interval history index of
  // track 1 must agree on every descriptor.
  task automatic reset_waiting_head_sweep(bit with_match, int points, realtime first_delay, realtime step);
    longint unsigned stagger [$] = '{20000, 21000, 22000, 23000, 24000, 25000, 26000, 27000};
    string label;
    int faults;
    int kept;

    label = with_match ? "rst_env_n while M waits for B's scan" : "rst_env_n while B waits for its scan";
    setup_track(1, '{30000}, 2000, 0, 'hFFFFF, 900, 1100);
    setup_track(0, stagger, 200, 0, 'hFFFFF, -100, 100);
    faults = 0;
    kept = 0;
    for (int point = 0; point < points; point++) begin
      logic [31:0] history_before;
      logic [31:0] matches_before;
      logic [31:0] history_after;
      logic [31:0] matches_after;
      logic [31:0] status;
      int index_before;
      int first;
      int streamed;
      int matched;
      longint anomalies_before;
      longint base;
      int polls;
      realtime delay;

      setup_frontend(32'h0000_0803);
      ahb_read(32'h2004, history_before);
      ahb_read(track_address(1, 'h1C), matches_before);
      ahb_read(track_address(1, 'h14), status);
      index_before = int'(status[28:24]);
      idle_cycles(2);
      first = bypass_stream.size();
      anomalies_before = anomaly_seen.size();

      // T, T + 30,016, A, B at T + 58,400 and M at T + 60,000
      base = next_sample() + 16;
      pulse_at(base, 12, 'h4000, 1000);
      pulse_at(base + 938, 12, 'h4000, 1000);
      pulse_at(base + 1200, 12, 'h4000, 0);
      pulse_at(base + 1825, 12, 'h4000, 0);
      if (with_match) pulse_at(base + 1875, 12, 'h4000, 1000);

      // B's anomaly, then rst_env_n for 188 ns
      polls = 0;
      while (anomaly_seen.size() == anomalies_before && polls < 2000) begin
        @(negedge clk_pri);
        polls++;
      end
      if (anomaly_seen.size() == anomalies_before) begin
        fail($sformatf("%s: no anomaly trigger for B", label));
        break;
      end
      delay = first_delay + step * point;
      #(delay);
      env_reset_apply();
      #(188.0);
      env_reset_release();
      wait_domain_released(0);
      wait_pri(32);

      // the stream against the history count, TRK_MATCHES and the interval history index
      streamed = bypass_stream.size() - first;
      matched = 0;
      for (int k = first; k < bypass_stream.size(); k++) if (bypass_stream[k].tag == 8'h01) matched++;
      ahb_read(32'h2004, history_after);
      ahb_read(track_address(1, 'h1C), matches_after);
      ahb_read(track_address(1, 'h14), status);
      if (history_after - history_before != streamed)
        sweep_fault(faults, $sformatf("%s, %0.0f ns after B's anomaly: PRI_HIST_COUNT rose by %0d, the stream showed %0d descriptors",
                                      label, delay, history_after - history_before, streamed));
      if (matches_after - matches_before != matched)
        sweep_fault(faults, $sformatf("%s, %0.0f ns after B's anomaly: TRK_MATCHES of track 1 rose by %0d, the stream showed %0d matches",
                                      label, delay, matches_after - matches_before, matched));
      if (int'(status[28:24]) != ((index_before + matched) & 31))
        sweep_fault(faults, $sformatf("%s, %0.0f ns after B's anomaly: interval history index of track 1 at %0d, expected %0d",
                                      label, delay, status[28:24], (index_before + matched) & 31));
      if (streamed == (with_match ? 5 : 4)) kept++;
    end
    note($sformatf("%s: %0d of %0d points with every descriptor on the stream", label, kept, points));
    if (faults > 1) fail($sformatf("%s: %0d faults over %0d points", label, faults, points));
    for (int i = 0; i < 2; i++) ahb_write(track_address(i, 'h00), 32'h0);
  endtask

  task automatic test_meetings();
    longint strobes_first;
    longint anomalies_first;

    setup_frontend(32'h0000_0803);
    reset_read_sweep(0);
    reset_read_sweep(1);

    // The matcher model waits, so every outcome is checked by rule, and a clk_pri reset puts
    // the model and the matcher back in step.
    strobes_first = missing_seen.size();
    anomalies_first = anomaly_seen.size();
    model_bypass = 1;
    meeting_sweep(MEET_MATCH, 32, 50.0, 1.0);
    meeting_sweep(MEET_MISS, 32, 90.0, 2.0);
    meeting_sweep(MEET_ENV_RESET, 32, 160.0, 1.0);
    reset_waiting_head_sweep(1, 5, 55.0, 10.0);
    reset_waiting_head_sweep(0, 3, 0.0, 25.0);
    while (anomaly_seen.size() > anomalies_first) void'(anomaly_seen.pop_back());
    while (missing_seen.size() > strobes_first) void'(missing_seen.pop_back());
    pri_reset_assert();
    wait_pri(10);
    model_bypass = 0;
    pri_reset_release();
    wait_domain_released(1);
  endtask

  // Both raw clocks stop low and test_mode changes while hclk and tck are low, so no
  // domain sees a clipped pulse.
  task automatic set_test_mode(bit value);
    env_edge_limit = env_edges;
    pri_edge_limit = pri_edges;
    #(2 * PRI_PERIOD);
    do @(negedge hclk); while (tck !== 1'b0);
    test_mode = value;
    #1;
  endtask

  task automatic test_capture();
    longint frozen_edges;

    setup_frontend(32'h0000_0803);
    idle_cycles(8);

    // copies waiting on the stream, the queue empty and the front end idle
    ready_mode = 2;
    for (int p = 0; p < 6; p++) pulse_at(next_sample() + 24, 8, 'h4000, 900 + 1100 * p);
    while (stim.cycle_queue.size() > 0) @(posedge clk_env);
    wait_env(40);
    while (commit_queue.size() > 0) @(posedge clk_env);
    wait_pri(40);
    if (dsc_valid !== 1'b1) fail("no copy waiting on the stream before the capture");

    // capture mode with every clock running: only the hclk registers move, on tck
    set_test_mode(1);
    env_frozen = 1;
    frozen_edges = env_edges;
    env_edge_limit = NO_LIMIT;
    pri_edge_limit = NO_LIMIT;
    ahb_check(32'h0000, 32'h5044_5701);
    ahb_check(32'h0008, 32'(tracks));
    ahb_expect_error(0, 32'h000C);

    // a clk_pri capture request gives two pulses, each visible as one stream transfer or load
    @(negedge clk_pri);
    capture_start();
    dsc_ready = 1'b1;
    occ_pri_fire = 1'b1;
    wait_pri(16);
    occ_pri_fire = 1'b0;
    wait_pri(8);
    capture_watch = 0;
    last_valid = 0;
    note($sformatf("clk_pri capture: stream outputs changed %0d times, dsc_valid %b after", capture_changes, capture_valid));
    if (capture_changes != 2 && !(capture_changes == 1 && capture_valid !== 1'b1))
      fail($sformatf("stream moved %0d times under one clk_pri capture request", capture_changes));

    // A clk_env request captures the held pins twice, and the first functional edge once more.
    // Later times of arrival show the two extra cycles.
    occ_env_fire = 1'b1;
    wait_env(16);
    occ_env_fire = 1'b0;
    wait_env(8);
    ahb_check(32'h0000, 32'h5044_5701);
    set_test_mode(0);
    env_release_edge += env_edges - frozen_edges - 2;
    repeat (2) fe.step(last_env_item.valid, last_env_item.data);
    env_frozen = 0;
    ready_mode = 0;
    env_edge_limit = NO_LIMIT;
    pri_edge_limit = NO_LIMIT;
    for (int p = 0; p < 4; p++) pulse_at(next_sample() + 24 + p, 12, 'h4000, 700);
    drain();
    ahb_check(32'h1000, 32'h0000_0803);
    check_history(4);
  endtask

  task automatic test_time_wrap();
    longint unsigned load;
    longint start;
    load = TIME_MASK + 1 - 300000;

    setup_frontend(32'h0000_0803);
    setup_track(0, '{30016}, 1000, 0, 'hFFFFF, 500, 1500);
    ahb_write(32'h1010, 32'(load));
    ahb_check(32'h1010, 32'(load));
    ahb_write(32'h1014, 32'(load >> 32));
    ahb_check(32'h1014, 32'(load >> 32));
    idle_cycles(60);
    start = next_sample() + 64;
    for (int p = 0; p < 6; p++) pulse_at(start + 938 * p, 12, 'h4000, 1000);
    drain();

    // another front-end write must leave the time base alone
    ahb_write(32'h1008, 32'h0000_0400);
    for (int p = 6; p < 14; p++) pulse_at(start + 938 * p, 12, 'h4000, 1000);
    drain();
    if (!fe.offset_known) fail("time offset never resolved");
    note($sformatf("time load took effect %0d cycles after the write", ((load - fe.offset) & TIME_MASK) / 128 - fe.load_earliest));
    expect_state(0, 2);
    if (mm.match_count[0] != 12) fail($sformatf("model: %0d matches across the wrap", mm.match_count[0]));
    check_track_counters();
    check_interval_history(0, 8);
  endtask

  task automatic test_stream();
    logic [31:0] value;

    setup_frontend(32'h0000_0803);
    idle_cycles(8);

    // full queue with clk_pri stopped
    pri_pause();
    stim.burst_pulses(260, 500);
    while (stim.cycle_queue.size() > 0) @(posedge clk_env);
    wait_env(30);
    if (queue_lost_model != 4) fail($sformatf("model: %0d descriptors lost", queue_lost_model));
    ahb_check(32'h1018, 32'd4);
    ready_mode = 1;
    ready_percent = 40;
    stream_strict = 0;
    pri_resume();
    drain();
    ready_mode = 0;
    drain();
    pulse_at(next_sample() + 32, 12, 'h4000, 700);
    drain();
    ahb_check(32'h1018, 32'd4);
    ahb_write(32'h1018, 32'h0);
    ahb_check(32'h1018, 32'h0);

    // stalled stream overflows its FIFO
    ready_mode = 2;
    for (int p = 0; p < 20; p++) pulse_at(next_sample() + 24, 8, 'h4000, 900);
    while (stim.cycle_queue.size() > 0) @(posedge clk_env);
    wait_env(60);
    ready_mode = 0;
    drain();
    ahb_read(32'h2000, value);
    if (value !== 32'(stream_skipped)) fail($sformatf("PRI_STREAM_LOST %0d, expected %0d", value, stream_skipped));
    if (stream_skipped == 0) fail("stalled stream lost nothing");
    pulse_at(next_sample() + 32, 12, 'h4000, 900);
    drain();
    ahb_write(32'h2000, 32'h0);
    ahb_check(32'h2000, 32'h0);
    check_history(4);
  endtask

  // Pulses queued near the ends of their windows while clk_pri is stopped. When it restarts
  // the front end is far past every deadline, so each track waits for its own pulse.
  task automatic test_backlog();
    longint base;

    setup_frontend(32'h0000_0803);
    for (int i = 0; i < 4; i++) setup_track(i, '{256000}, 2048, 0, 'hFFFFF, 1000 + 2000 * i - 500, 1000 + 2000 * i + 500);
    idle_cycles(8);
    base = next_sample() + 64;
    for (int i = 0; i < 4; i++) pulse_at(base + 40 * i, 12, 'h4000, 1000 + 2000 * i);
    for (int i = 0; i < 4; i++) pulse_at(base + 8000 + 40 * i, 12, 'h4000, 1000 + 2000 * i);
    drain();
    for (int i = 0; i < 4; i++) if (mm.state[i] != 2) fail($sformatf("model: track %0d not locked", i));
    pri_pause();
    for (int p = 0; p < 3; p++) pulse_at(next_sample() + 24, 8, 'h4000, 20000);
    for (int i = 0; i < 4; i++) pulse_at_time(time_wrap(mm.deadline(i) - 48), 12, 1000 + 2000 * i);
    idle_cycles(200);
    while (stim.cycle_queue.size() > 0) @(posedge clk_env);
    wait_env(30);
    pri_resume();
    drain();
    for (int i = 0; i < 4; i++) begin
      if (mm.match_count[i] != 1 || mm.miss_count[i] != 0) fail($sformatf("model: track %0d did not take its queued pulse", i));
      ahb_check(track_address(i, 'h1C), 1);
      ahb_check(track_address(i, 'h18), 0);
      check_status(i);
    end
    for (int i = 0; i < 4; i++) ahb_write(track_address(i, 'h00), 32'h0);

    // Pulses on the last units of their windows with clk_pri running. Each one is written
    // while the front end's watermark has just passed the deadline, and their positions
    // vary so the watermark crossing meets the queue write at different phases.
    setup_track(0, '{19200}, 256, 0, 'hFFFFF, 500, 1500);
    ahb_write(track_address(0, 'h18), 32'h0);
    ahb_write(track_address(0, 'h1C), 32'h0);
    base = next_sample() + 64;
    pulse_at(base, 12, 'h4000, 1000);
    pulse_at(base + 600, 12, 'h4000, 1000);
    drain(20);
    for (int p = 0; p < 48; p++) begin
      pulse_at_time(time_wrap(mm.deadline(0) - 16 - 32 * (p % 7)), 12, 1000);
      drain(20);
    end
    if (mm.match_count[0] != 48 || mm.miss_count[0] != 0) fail("model: pulses at the window ends did not all match");
    ahb_write(track_address(0, 'h00), 32'h0);
    ahb_check(track_address(0, 'h1C), 48);
    ahb_check(track_address(0, 'h18), 0);
  endtask

  // Pulses on the last units of track 6's windows, each written to the queue while clk_pri is
  // stopped. Before each write, clk_env stops while clk_pri runs, and then clk_pri stops while
  // clk_env runs, so the watermark handshake rests in one of its two halves. clk_pri then gives
  // four edges that end just before the write and stops again until six or seven cycles after
  // it. In one half this lets a watermark newer than the pulse cross in the same cycles as the
  // write. The queue holds the pulse, so that watermark must not pass the deadline before the
  // pulse is taken.
  task automatic test_stopped_writes();
    longint base;
    int pulses;
    pulses = 12;

    setup_track(6, '{19200}, 256, 0, 'hFFFFF, 12500, 13500);
    base = next_sample() + 64;
    pulse_at(base, 12, 'h4000, 13000);
    pulse_at(base + 600, 12, 'h4000, 13000);
    drain(20);
    expect_state(6, 2);
    ahb_write(track_address(6, 'h1C), 32'h0);
    for (int p = 0; p < pulses; p++) begin
      longint write_edge;
      realtime write_at;
      pulse_at_time(time_wrap(mm.deadline(6) - 16 - 32 * (p % 5)), 12, 13000);
      while (commit_queue.size() == 0) @(negedge clk_env);
      write_edge = commit_queue[$].write_edge;

      // settle the handshake: clk_env stopped, then clk_pri stopped
      env_edge_limit = env_edges;
      wait_pri(8);
      paused_occupancy = 0;
      pri_paused = 1;
      pri_edge_limit = pri_edges;
      env_edge_limit = NO_LIMIT;

      // four clk_pri edges, the last 0.5 to 5.7 ns before the write edge
      while (env_edges < write_edge - 5) @(negedge clk_env);
      write_at = $realtime + 4.5 * env_period;
      #(write_at - $realtime - 3 * PRI_PERIOD - 0.5 - 1.3 * (p % 5));
      pri_edge_limit = pri_edges + 4;
      wait_env(11);
      pri_resume();
      drain(20);
    end
    if (mm.match_count[6] != pulses || mm.miss_count[6] != 0) fail("model: pulses written while clk_pri stopped did not all match");
    ahb_write(track_address(6, 'h00), 32'h0);
    ahb_check(track_address(6, 'h1C), pulses);
    ahb_check(track_address(6, 'h18), 0);
  endtask

  // WIDTH LIMIT
  function automatic logic [31:0] interval_address(int i, bit bank, int slot);
    return 32'h4000 + 4 * ((i << 4) | (int'(bank) << 3) | slot);
  endfunction

  task automatic check_width_limit(int i, int unsigned expected);
    if (mm.width_max[i] != expected) fail($sformatf("model: track %0d width limit %0d, expected %0d", i, mm.width_max[i], expected));
    ahb_check(track_address(i, 'h0C), expected);
  endtask

  task automatic test_width_limit_registers();
    // limit written above the bound of an interval already written
    ahb_write(interval_address(1, 0, 0), 9096);
    check_width_limit(1, 4999);
    ahb_write(track_address(1, 'h0C), 32'h000F_FFFF);
    check_width_limit(1, 4999);
    ahb_write(track_address(1, 'h0C), 9096);
    check_width_limit(1, 4999);
    ahb_write(track_address(1, 'h0C), 5000);
    check_width_limit(1, 4999);
    ahb_write(track_address(1, 'h0C), 4998);
    check_width_limit(1, 4998);
    ahb_write(track_address(1, 'h0C), 32'hFFFF_FFFF);
    check_width_limit(1, 4999);

    // intervals written whose bound lies below the limit, in either bank and any slot
    ahb_write(track_address(2, 'h0C), 3000);
    ahb_write(interval_address(2, 1, 7), 7097);
    check_width_limit(2, 3000);
    ahb_write(interval_address(2, 1, 7), 7096);
    check_width_limit(2, 2999);
    ahb_write(interval_address(2, 0, 3), 5296);
    check_width_limit(2, 1199);

    // the shortest interval since reset counts, not the word the slot holds now
    ahb_write(interval_address(2, 0, 3), 9000);
    ahb_check(interval_address(2, 0, 3), 9000);
    ahb_write(track_address(2, 'h0C), 32'h000F_FFFF);
    check_width_limit(2, 1199);

    // either order of the two writes
    ahb_write(track_address(3, 'h0C), 32'h000F_FFFF);
    ahb_write(interval_address(3, 0, 0), 9096);
    check_width_limit(3, 4999);
    ahb_write(track_address(4, 'h0C), 1234);
    ahb_write(interval_address(4, 0, 0), 9096);
    check_width_limit(4, 1234);
    ahb_write(interval_address(5, 0, 0), 9096);
    ahb_write(track_address(5, 'h0C), 1234);
    check_width_limit(5, 1234);

    // intervals at the margin and below it, down to 0
    ahb_write(interval_address(6, 1, 1), 4098);
    check_width_limit(6, 1);
    ahb_write(interval_address(6, 1, 2), 4096);
    check_width_limit(6, 0);
    ahb_write(interval_address(6, 0, 0), 0);
    check_width_limit(6, 0);
    ahb_write(track_address(6, 'h0C), 100);
    check_width_limit(6, 0);
    ahb_write(interval_address(5, 1, 0), 4097);
    check_width_limit(5, 0);

    // Intervals of 2^20 + 4,096 and more leave the limit, whatever their low bits. 2^20 itself
    // lowers it.
    ahb_write(interval_address(7, 0, 0), 32'h0010_1000);
    check_width_limit(7, 32'h000F_FFFF);
    ahb_write(interval_address(7, 1, 4), 32'h0010_1001);
    check_width_limit(7, 32'h000F_FFFF);
    ahb_write(interval_address(7, 1, 5), 32'hFFFF_FFFF);
    check_width_limit(7, 32'h000F_FFFF);
    ahb_write(interval_address(7, 0, 1), 32'h8000_0005);
    check_width_limit(7, 32'h000F_FFFF);
    ahb_write(interval_address(7, 0, 2), 32'h0010_0FFF);
    check_width_limit(7, 32'h000F_FFFE);
    ahb_write(interval_address(7, 1, 6), 32'h0010_0000);
    check_width_limit(7, 32'h000F_EFFF);
    check_width_limit(0, 32'h000F_FFFF);

    // a clk_pri reset forgets the intervals, and the SRAM keeps them
    pri_reset_assert();
    wait_pri(10);
    pri_reset_release();
    wait_domain_released(1);
    for (int i = 0; i < 8; i++) check_width_limit(i, 32'h000F_FFFF);
    ahb_write(track_address(2, 'h0C), 32'h000F_FFFF);
    check_width_limit(2, 32'h000F_FFFF);
    ahb_write(track_address(6, 'h0C), 32'h000A_BCDE);
    check_width_limit(6, 32'h000A_BCDE);
    ahb_check(interval_address(2, 0, 3), 9000);
    ahb_check(interval_address(6, 0, 0), 0);
  endtask

  // Track 0 has a wide window over both misfits, and tracks 1 and up share one deadline. The
  // misfits wait in the queue while clk_pri is stopped, so the second becomes the head two cycles
  // after the first. The first has no advance pending and leaves three cycles after it became
  // the head, so the second's strobe bounds its latency from the pins. With intervals_late above
  // 0 the second misfit starts just past the shared deadline plus that many intervals, else just
  // after the hold-off.
  task automatic width_limit_case(int length, longint before_deadline, int intervals_late, int owed, bit at_limit,
                                  output longint bound);
    longint unsigned interval = 9705;      // limit in force 5608, the width of a 172-sample pulse
    longint unsigned deadline_shared;
    longint unsigned first_time;
    longint unsigned second_time;
    int unsigned misses_before [16];
    longint base;
    longint first_sample;
    longint second_sample;
    longint retired_before;
    longint anomalies_before;
    longint first_edge;
    longint second_edge;
    int used;
    int shift;

    // The later a track matches, the narrower its window, so that all windows end together. The
    // narrowest still holds a misfit 4,095 units before the deadline. Leading edges lie 16 units
    // before a sample, so the half-widths move by up to 31 units to put the deadline exactly
    // before_deadline units after the long misfit's leading edge.
    used = (tracks < 8) ? tracks - 1 : 7;
    shift = int'((before_deadline - longint'(interval) - 5200) % 32);
    if (shift < 0) shift += 32;
    setup_track(0, '{65536}, 24576, 0, 'hFFFFF, 16500, 17500);
    for (int j = 1; j <= used; j++)
      setup_track(j, '{interval}, 5200 + shift - 512 * (j - 1), 0, 'hFFFFF, 2000 * j - 500, 2000 * j + 500);

    // lock pulses 16 samples apart, from a cycle boundary so that the hold-off separates them
    // Tracks 1 and up lock one interval early and take their last window from a match. Each
    // locking candidate holds the queue head for its scan, and the seven scans take about an
    // interval, so a lock in the last window would still be scanning when clk_pri stops.
    base = (next_sample() + 64 + 3) & ~longint'(3);
    pulse_at(base, 8, 'h4000, 17000);
    pulse_at(base + 2048, 8, 'h4000, 17000);
    for (int j = 1; j <= used; j++) pulse_at(base + 2700 - 304 + 16 * (j - 1), 8, 'h4000, 2000 * j);
    for (int j = 1; j <= used; j++) pulse_at(base + 2700 + 16 * (j - 1), 8, 'h4000, 2000 * j);
    for (int j = 1; j <= used; j++) pulse_at(base + 2700 + 304 + 16 * (j - 1), 8, 'h4000, 2000 * j);

    // The plan needs only the model, which has every window once the last pulse is written. A
    // drain would also wait for the stream, whose end depends on the matcher's timing.
    while (stim.cycle_queue.size() > 0 || commit_queue.size() > 0) @(posedge clk_env);
    deadline_shared = mm.deadline(1);
    for (int j = 0; j <= used; j++) if (mm.state[j] != 2) fail($sformatf("model: track %0d not locked", j));
    for (int j = 1; j <= used; j++) if (mm.deadline(j) != deadline_shared) fail($sformatf("stimulus: track %0d deadline apart", j));
    if (mm.width_max[1] != interval - 4097) fail($sformatf("model: track 1 width limit %0d", mm.width_max[1]));

    // the long misfit, then the short one just after its hold-off or past a later deadline
    first_sample = sample_for_time(time_wrap(deadline_shared - before_deadline));
    first_time = time_wrap(fe.sample_time(first_sample) - 16);
    if (intervals_late > 0) second_sample = sample_for_time(time_wrap(deadline_shared + intervals_late * interval)) + 4;
    else second_sample = 4 * ((first_sample + length + 3) / 4 + 2);
    second_time = time_wrap(fe.sample_time(second_sample) - 16);
    if (!mm.in_window(0, first_time) || !mm.in_window(0, second_time)) fail("stimulus: misfits outside track 0's window");
    if (((deadline_shared - first_time) & TIME_MASK) != before_deadline)
      fail($sformatf("stimulus: long misfit %0d units before the deadline, planned %0d", (deadline_shared - first_time) & TIME_MASK, before_deadline));
    retired_before = mm.retired.size();
    anomalies_before = anomaly_seen.size();
    pulse_at(first_sample, length, 'h4000, 20000);
    pulse_at(second_sample, 8, 'h4000, 20000);
    while (commit_queue.size() == 0) @(negedge clk_env);
    if (stream_pointer != retired_before)
      fail($sformatf("stimulus: %0d lock descriptors still in the matcher when clk_pri stops", retired_before - stream_pointer));
    pri_pause();
    while (mm.retired.size() < retired_before + 1) @(posedge clk_env);
    if (at_limit && mm.source[retired_before].width != mm.width_max[1])
      fail($sformatf("stimulus: long misfit %0d units wide, limit in force %0d", mm.source[retired_before].width, mm.width_max[1]));
    for (int j = 1; j <= used; j++) misses_before[j] = mm.miss_count[j];
    while (mm.retired.size() < retired_before + 2) @(posedge clk_env);
    for (int j = 1; j <= used; j++)
      if (mm.miss_count[j] - misses_before[j] != owed)
        fail($sformatf("stimulus: track %0d owes %0d deadlines to the second misfit, planned %0d", j, mm.miss_count[j] - misses_before[j], owed));
    while (stim.cycle_queue.size() > 0) @(posedge clk_env);
    while (commit_queue.size() > 0) @(posedge clk_env);
    wait_env(4);
    pri_resume();
    drain();

    // the second misfit's latency, from the first one's strobe
    bound = 99;
    first_edge = -1;
    second_edge = -1;
    for (longint k = anomalies_before; k < anomaly_seen.size(); k++) begin
      if (anomaly_seen[k].time_value == first_time) first_edge = anomaly_seen[k].edge_index;
      if (anomaly_seen[k].time_value == second_time) second_edge = anomaly_seen[k].edge_index;
    end
    if (first_edge < 0 || second_edge < 0) begin
      fail("width limit: the two misfits did not both leave as anomalies");
    end else begin
      bound = second_edge - first_edge + 1;
      note($sformatf("misfit of %0d units, %0d units ahead of the deadline of tracks 1 to %0d, each owing %0d in the model: the next anomaly at most %0d clk_pri cycles after it became the head (%0d from its queue write)",
                     mm.source[retired_before].width, (deadline_shared - first_time) & TIME_MASK, used, owed, bound,
                     second_edge - head_bound[second_time]));
      if (bound > 8) fail($sformatf("anomaly %010h left up to %0d clk_pri cycles after it became the head", second_time, bound));
    end

    // Tracks go off once no deadline of theirs is near. The look-ahead covers the write's own
    // crossing into clk_pri.
    for (int j = 0; j <= used; j++) begin
      int attempts;
      attempts = 0;
      while (attempts < 64) begin
        longint unsigned now;
        now = now_time();
        mm.advance_to(time_wrap(now - 16384));
        if (!deadline_near_track(j, time_wrap(now - 16384), time_wrap(now + 32768))) break;
        wait_env(32);
        attempts++;
      end
      ahb_write(track_address(j, 'h00), 32'h0);
    end
  endtask

  // Misfits as wide as the limit in force, starting from the last unit of the windows back to
  // 4,095 units before it, and one of 2.7 intervals, which the limit releases early.
  task automatic test_width_limit();
    longint offsets [$] = '{0, 1, 17, 273, 1024, 2048, 3072, 4095};
    longint bound;
    longint worst;
    longint worst_before;

    test_width_limit_registers();
    setup_frontend(32'h0000_0803);
    idle_cycles(8);
    worst = 0;
    worst_before = 0;
    foreach (offsets[k]) begin
      width_limit_case(172, offsets[k], 0, 1, 1, bound);
      if (bound > worst) begin
        worst = bound;
        worst_before = offsets[k];
      end
    end
    width_limit_case(820, 17, 0, 0, 0, bound);
    note($sformatf("worst after a misfit as wide as the limit: %0d clk_pri cycles, %0d units before the deadline", worst, worst_before));
    if (bound > worst) worst = bound;
    $display("FIGURE width_limit_latency_cycles %0d", worst);
  endtask

  // The same misfit 17 units before the deadline, with the next one queued behind it just past
  // the shared deadline plus owed - 1 intervals, so that every track owes that many deadlines to
  // it. The fourth miss returns a track to ACQUIRE, which the model counts as a miss like the rest.
  task automatic test_width_limit_window_end(int owed);
    longint bound;
    string suffix;

    setup_frontend(32'h0000_0803);
    idle_cycles(8);
    width_limit_case(172, 17, owed - 1, owed, 1, bound);
    suffix = (owed == 2) ? "" : $sformatf("_owed_%0d", owed);
    $display("FIGURE window_end_latency_cycles%s %0d", suffix, bound);
  endtask

  // MAIN
  initial begin
    realtime period;
    int watchdog_us;
    if ($value$plusargs("period_ns=%f", period)) env_period = period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    watchdog_us = 700;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail("watchdog expired");
        $finish;
      end
    join_none

    // all domains in reset, then released one by one
    rst_env_n = 1'b0;
    rst_pri_n = 1'b0;
    hresetn = 1'b0;
    env_in_reset = 1;
    repeat (8) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    pri_reset_release();
    env_reset_release();
    checks_on = 1;
    begin
      logic [31:0] value;
      ahb_read(32'h0008, value);
      tracks = int'(value[4:0]);
      if (tracks < 8 || tracks > 16) begin
        fail($sformatf("ID_TRACKS %0d outside 8 to 16", tracks));
        tracks = 8;
      end
      mm.tracks = tracks;
    end
    note($sformatf("test %s, TRACKS %0d", test_name, tracks));
    bench_ready = 1;
  end

  // Each run is its own process, which keeps the compiled bench small.
  bit bench_ready = 0;
  bit test_done = 0;

  initial begin
    wait (bench_ready);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "frontend") begin
      test_frontend();
      test_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "missing") begin
      test_missing_long();
      test_twelve_deadlines();
      test_close_deadlines();
      test_wide_in_window();
      test_missing_after_scans(6, 64);
      test_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "acquire") begin
      test_acquire();
      test_tolerance_change();
      test_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "anomaly") begin
      test_anomaly();
      // The pin bound from the queue write counts read and head-register cycles that the pins
      // can't show. The backlog cases are timed from the misfit's strobe instead.
      latency_strict = 0;
      test_backlog_meetings(2, 2);
      test_backlog_meetings(2, 4);
      test_backlog_meetings(3, 3);
      test_backlog_order(4);
      test_tolerance_during_scan(6, 0.0, 12.0);
      test_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "stream") begin
      test_stream();
      test_backlog();
      test_stopped_writes();
      test_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "ahb") begin
      test_ahb();
      test_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "resets") begin
      test_reset_env();
      test_reset_pri();
      test_reset_ahb();
      test_reset_transfers();
      test_capture();
      test_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "meetings") begin
      test_meetings();
      test_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "time_wrap") begin
      test_time_wrap();
      test_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "width_limit") begin
      test_width_limit();
      test_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "width_limit_window_end") begin
      int owed;
      if (!$value$plusargs("owed=%d", owed)) owed = 2;
      if (owed < 2 || owed > 4) fail($sformatf("owed=%0d outside 2 to 4", owed));
      else test_width_limit_window_end(owed);
      test_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    case (test_name)
      "workload", "frontend", "missing", "acquire", "anomaly", "stream", "ahb", "resets", "meetings", "time_wrap", "width_limit",
      "width_limit_window_end": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        test_done = 1;
      end
    endcase
  end

  initial begin
    wait (test_done);
    finish_test();
  end

endmodule
