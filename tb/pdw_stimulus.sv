// Sample stimulus, error reporting and the AHB request queue of the testbench.
package pdw_bench_pkg;

  import pdw_model_pkg::*;

  // REPORTING
  class pdw_report;
    static int errors = 0;

    static function void fail(string message);
      errors++;
      $display("BENCH FAIL [%0t] %s", $realtime, message);
      if (errors >= 25) begin
        $display("BENCH FAIL too many errors");
        $finish;
      end
    endfunction

    static function void note(string message);
      $display("[%0t] %s", $realtime, message);
    endfunction
  endclass

  // SAMPLES
  typedef struct {
    bit           valid;
    logic [127:0] data;
  } env_cycle_t;

  // Samples are built ahead of the driver and reach it in whole cycles.
  class pdw_stimulus;
    pdw_frontend_model fe;
    env_cycle_t        cycle_queue [$];
    int unsigned       wave_magnitude [$];
    int unsigned       wave_phase [$];
    bit                wave_valid [$];
    int unsigned       phase_accumulator;
    int                phase_step;
    int unsigned       noise_level;

    function new(pdw_frontend_model model);
      fe = model;
      phase_accumulator = 0;
      phase_step = 0;
      noise_level = 0;
    endfunction

    function void clear();
      cycle_queue.delete();
      wave_magnitude.delete();
      wave_phase.delete();
      wave_valid.delete();
    endfunction

    function env_cycle_t idle_cycle();
      env_cycle_t item;
      item.valid = 1'b1;
      item.data = '0;
      for (int k = 0; k < 4; k++) begin
        phase_accumulator = (phase_accumulator + phase_step) & 'hFFFF;
        item.data[32*k +: 16] = (noise_level > 0) ? 16'($urandom_range(noise_level, 0)) : 16'd0;
        item.data[32*k+16 +: 16] = 16'(phase_accumulator);
      end
      return item;
    endfunction

    function env_cycle_t next_cycle();
      if (cycle_queue.size() > 0) return cycle_queue.pop_front();
      return idle_cycle();
    endfunction

    function longint next_sample();
      return 4 * (fe.cycle + cycle_queue.size()) + wave_magnitude.size();
    endfunction

    function void push_sample(int unsigned magnitude, bit valid = 1);
      wave_magnitude.push_back(magnitude);
      wave_valid.push_back(valid);
      phase_accumulator = (phase_accumulator + phase_step) & 'hFFFF;
      wave_phase.push_back(phase_accumulator);
    endfunction

    function void push_idle_sample();
      push_sample((noise_level > 0) ? $urandom_range(noise_level, 0) : 0);
    endfunction

    function void push_shape(int unsigned magnitudes [$]);
      foreach (magnitudes[k]) push_sample(magnitudes[k]);
    endfunction

    function void flush_wave();
      while (wave_magnitude.size() % 4 != 0) push_idle_sample();
      while (wave_magnitude.size() > 0) begin
        env_cycle_t item;
        item.valid = 1'b1;
        item.data = '0;
        for (int k = 0; k < 4; k++) begin
          item.data[32*k +: 16] = 16'(wave_magnitude.pop_front());
          item.data[32*k+16 +: 16] = 16'(wave_phase.pop_front());
          if (!wave_valid.pop_front()) item.valid = 1'b0;
        end
        if (!item.valid) item.data = '0;
        cycle_queue.push_back(item);
      end
    endfunction

    function void pad_to(longint sample);
      if (sample < next_sample())
        pdw_report::fail($sformatf("stimulus asked for sample %0d, already at %0d", sample, next_sample()));
      while (next_sample() < sample) push_idle_sample();
    endfunction

    function void idle_cycles(int cycles);
      for (int k = 0; k < 4 * cycles; k++) push_idle_sample();
      flush_wave();
    endfunction

    // rectangular pulse starting at sample 'start', phase step changing by 'slope' per sample
    function void pulse_at(longint start, int length, int unsigned amplitude, int step, int slope = 0);
      pad_to(start);
      for (int k = 0; k < length; k++) begin
        phase_step = step + slope * k;
        push_sample(amplitude);
      end
      phase_step = step;
      flush_wave();
    endfunction

    // With the floor at 0 and the high offset at 0x800, a 0x4000 pulse has a leading
    // fraction of 16, so a pulse starting at sample n has the time 32 n - 16.
    function longint sample_for_time(longint unsigned toa);
      return longint'(((toa + 16 - fe.offset) & TIME_MASK) / 32);
    endfunction

    function void pulse_at_time(longint unsigned toa, int length, int step, int unsigned amplitude = 'h4000);
      pulse_at(sample_for_time(toa), length, amplitude, step);
    endfunction

    // Highest pulse rate: a rise in lanes 0 to 2, the fall in lane 3 and the hold-off in the
    // next cycle. Lane 3 of the hold-off cycle carries the first half of the next pulse. A gap
    // adds that many zero samples after each pulse.
    function void burst_pulses(int count, int step, int gap = 0);
      flush_wave();
      phase_step = step;
      for (int p = 0; p < count; p++) begin
        push_sample(0);
        push_sample(0);
        push_sample(0);
        push_sample('h1FF0);
        push_sample('h0FF0);
        push_sample(0);
        push_sample(0);
        push_sample(0);
        for (int k = 0; k < gap; k++) push_sample(0);
      end
      flush_wave();
    endfunction

    function longint unsigned now_time();
      return fe.sample_time(4 * fe.cycle);
    endfunction
  endclass

  // AHB
  typedef enum int {AHB_READ, AHB_WRITE, AHB_CHECK, AHB_ERROR_READ, AHB_ERROR_WRITE, AHB_WRITE_ANY, AHB_READ_ANY} ahb_kind_e;

  typedef struct {
    ahb_kind_e   kind;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [2:0]  size;
    bit          address_driven;     // the caller drove the address phase at this negedge
  } ahb_request_t;

  class pdw_ahb_queue;
    ahb_request_t requests [$];
    longint       issued;

    function new();
      issued = 0;
    endfunction

    function longint issue(ahb_kind_e kind, logic [31:0] address, logic [31:0] data = 0,
                           logic [31:0] mask = 32'hFFFF_FFFF, logic [2:0] size = 3'd2, bit address_driven = 0);
      requests.push_back('{kind: kind, address: address, data: data, mask: mask, size: size, address_driven: address_driven});
      issued++;
      return issued;
    endfunction
  endclass

endpackage
