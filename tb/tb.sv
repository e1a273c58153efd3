`timescale 1ns/1ps

module tb;
  import tb_pkg::*;

  // CLOCKS
  logic ref_clk;
  logic fabric_clk;
  logic ring_clk;

  tb_host_clocks clocks (
    .ref_clk    (ref_clk),
    .fabric_clk (fabric_clk),
    .ring_clk   (ring_clk)
  );

  // PORTS
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic job_valid = 1'b0;
  logic [255:0] job_data = '0;
  logic job_ready;
  logic res_valid;
  logic [63:0] res_data;
  logic res_ready = 1'b0;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  dungun_cluster dut (
    .ref_clk        (ref_clk),
    .fabric_clk     (fabric_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .ring_rst_n     (ring_rst_n),
    .job_valid      (job_valid),
    .job_data       (job_data),
    .job_ready      (job_ready),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (res_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  tb_ring ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // RUN STATE
  string test_name = "directed";
  string cases_dir = "tests/cases";
  int seed = 1;
  bit trace = 1'b0;
  logic [31:0] random_state = 32'h1234_5678;
  int errors = 0;
  string first_error = "";
  real run_limit_ns = 3_000_000.0;
  real stall_limit_ns = 100_000.0;
  real core_period_ns = REF_PERIOD_NS / MULT_DEFAULT;

  bit finished = 1'b0;

  function automatic void fail(string message);
    if (finished)
      return;
    errors++;
    if (first_error == "")
      first_error = message;
    note($sformatf("ERROR %s", message));
  endfunction

  function automatic void note(string message);
    if (!finished)
      $display("%t %s", $realtime, message);
  endfunction

  function automatic int random_below(int limit);
    random_state = xorshift(random_state);
    return int'(random_state % 32'(limit));
  endfunction

  // The verdict must stay the last line, so every process goes quiet once it is printed.
  task automatic finish_run();
    if (finished)
      forever #1000.0;
    ring.silent = 1'b1;
    if (ring.errors != 0 && first_error == "")
      first_error = ring.first_error;
    errors += ring.errors;
    note($sformatf("%0d errors, %0d ring accesses", errors, ring.accesses));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", first_error);
    finished = 1'b1;
    $finish;
    forever #1000.0;
  endtask

  // VECTORS
  logic [255:0] job_mem [MAX_BEATS];
  logic [63:0] expected_mem [MAX_WORDS];
  logic [83:0] cost_mem [MAX_JOBS + 1];
  int job_total = 0;
  int set_jobs = 0;
  int job_first [MAX_JOBS];
  int job_length [MAX_JOBS];
  int job_tag [MAX_JOBS];
  int expected_first [MAX_JOBS];
  int job_state [MAX_JOBS];
  bit job_optional [MAX_JOBS];
  int job_engine [MAX_JOBS];
  int job_source [MAX_JOBS];               // line of the job in its set, repeats included
  real job_accept_ns [MAX_JOBS];
  real job_sent_ns [MAX_JOBS];
  real job_result_ns [MAX_JOBS];

  function automatic bit file_exists(string name);
    int fd = $fopen(name, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Each file starts with its own length, so a short or damaged file is caught here
  // rather than as a wrong result later.
  task automatic load_set(string name);
    string jobs_file = {cases_dir, "/", name, ".jobs.hex"};
    string results_file = {cases_dir, "/", name, ".results.hex"};
    string costs_file = {cases_dir, "/", name, ".costs.hex"};
    int beats;
    int words;
    int index;

    if (!file_exists(jobs_file) || !file_exists(results_file) || !file_exists(costs_file)) begin
      fail($sformatf("vector set %s missing in %s", name, cases_dir));
      finish_run();
    end
    $readmemh(jobs_file, job_mem);
    $readmemh(results_file, expected_mem);
    $readmemh(costs_file, cost_mem);
    beats = int'(job_mem[0]);
    words = int'(expected_mem[0]);
    if ($isunknown(job_mem[0]) || beats < 1 || beats >= MAX_BEATS || $isunknown(expected_mem[0])
        || words < 1 || words >= MAX_WORDS) begin
      fail($sformatf("vector set %s has a bad length line", name));
      finish_run();
    end

    job_total = 0;
    index = 1;
    while (index <= beats && job_total < MAX_JOBS) begin
      if ($isunknown(job_mem[index])) begin
        fail($sformatf("%s beat %0d unknown", jobs_file, index - 1));
        finish_run();
      end
      job_first[job_total] = index;
      job_length[job_total] = job_beats(job_mem[index]);
      job_tag[job_total] = header_tag(job_mem[index]);
      job_state[job_total] = JOB_WAITING;
      job_optional[job_total] = 1'b0;
      job_engine[job_total] = -1;
      job_source[job_total] = job_total;
      index += job_length[job_total];
      job_total++;
    end
    if (index != beats + 1) begin
      fail($sformatf("%s holds %0d beats, its jobs need %0d", jobs_file, beats, index - 1));
      finish_run();
    end

    index = 1;
    for (int j = 0; j < job_total; j++) begin
      expected_first[j] = index;
      if (index > words || result_tag(expected_mem[index]) != job_tag[j]) begin
        fail($sformatf("%s does not follow the jobs at job %0d", results_file, j));
        finish_run();
      end
      index += 1 + ceil_div(result_codes(expected_mem[index]), CODES_PER_WORD);
    end
    if (index != words + 1) begin
      fail($sformatf("%s holds %0d words, its results need %0d", results_file, words, index - 1));
      finish_run();
    end

    if ($isunknown(cost_mem[0]) || int'(cost_mem[0]) != job_total) begin
      fail($sformatf("%s does not hold one line for each of the %0d jobs", costs_file, job_total));
      finish_run();
    end
    for (int j = 0; j < job_total; j++) begin
      if ($isunknown(cost_mem[j + 1]) || cost_tag(cost_mem[j + 1]) != job_tag[j]) begin
        fail($sformatf("%s does not follow the jobs at job %0d", costs_file, j));
        finish_run();
      end
    end
    set_jobs = job_total;
    send_limit = 0;
    send_next = 0;
    note($sformatf("set %s: %0d jobs, %0d beats, %0d result words", name, job_total, beats, words));
  endtask

  // JOB SENDER
  bit send_enable = 1'b0;
  bit send_stall = 1'b0;                   // offers no new beat, cuts nothing
  bit host_hold = 1'b0;
  int send_next = 0;
  int send_limit = 0;
  int send_beat = 0;
  int gap_percent = 0;
  int headers_taken = 0;
  int jobs_cut = 0;
  real first_accept_ns = -1.0;
  real last_progress_ns = 0.0;

  task automatic take_beat();
    if (send_beat == 0) begin
      if (trace)
        note($sformatf("header of tag %h taken", job_tag[send_next]));
      job_state[send_next] = JOB_STARTED;
      job_accept_ns[send_next] = $realtime;
      headers_taken++;
      if (first_accept_ns < 0.0)
        first_accept_ns = $realtime;
    end
    send_beat++;
    last_progress_ns = $realtime;
    if (send_beat == job_length[send_next]) begin
      if (job_state[send_next] == JOB_STARTED)
        job_state[send_next] = JOB_SENT;
      job_sent_ns[send_next] = $realtime;
      send_next++;
      send_beat = 0;
    end
  endtask

  // A reset or a held core cuts the job being sent. The host then starts again at the
  // next job's header, in the first cycle after the link is back.
  always @(posedge fabric_clk) begin
    if (job_valid && job_ready === 1'b1 && fabric_rst_n)
      take_beat();

    if (!fabric_rst_n || !core_rst_n || host_hold) begin
      job_valid <= 1'b0;
      if (send_beat > 0) begin
        if (job_state[send_next] == JOB_STARTED)
          job_state[send_next] = JOB_CUT;
        jobs_cut++;
        send_next++;
        send_beat = 0;
      end
    end else if (job_valid && job_ready !== 1'b1) begin
      job_valid <= 1'b1;
    end else if (send_enable && !send_stall && send_next < send_limit && random_below(100) >= gap_percent) begin
      job_valid <= 1'b1;
      job_data <= job_mem[job_first[send_next] + send_beat];
    end else begin
      job_valid <= 1'b0;
    end
  end

  // RESULT COLLECTOR
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;

  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  bit res_hold = 1'b0;
  int burst_left = 0;
  bit burst_ready = 1'b1;

  logic [63:0] rx_words [0:8];
  int rx_count = 0;
  int rx_left = 0;
  bit rx_busy = 1'b0;
  int results_taken = 0;
  int words_taken = 0;
  int results_dropped = 0;
  real last_word_ns = 0.0;
  int engine_results [ENGINES];
  longint good_diagonals = 0;
  int good_steps = 0;
  int replays = 0;

  function automatic bit next_ready();
    if (res_hold)
      return 1'b0;
    case (ready_mode)
      READY_RANDOM: return random_below(100) < ready_percent;
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_ready = random_below(2) == 0;
          burst_left = burst_ready ? 1 + random_below(40) : 1 + random_below(600);
        end
        burst_left--;
        return burst_ready;
      end
      default: return 1'b1;
    endcase
  endfunction

  function automatic int code_at(int position);
    logic [63:0] word = rx_words[1 + position / CODES_PER_WORD];
    return int'(word[2 * (position % CODES_PER_WORD) +: 2]);
  endfunction

  function automatic int target_base(int j, int position);
    logic [255:0] beat = job_mem[job_first[j] + 1 + position / BASES_PER_BEAT];
    return int'(beat[2 * (position % BASES_PER_BEAT) +: 2]);
  endfunction

  function automatic int query_base(int j, int position);
    int tlen = header_tlen(job_mem[job_first[j]]);
    logic [255:0] beat = job_mem[job_first[j] + 1 + ceil_div(tlen, BASES_PER_BEAT) + position / BASES_PER_BEAT];
    return int'(beat[2 * (position % BASES_PER_BEAT) +: 2]);
  endfunction

  function automatic void extend(int j, int tlen, int qlen, inout int h, inout int v);
    while (h < tlen && v < qlen && target_base(j, h) == query_base(j, v)) begin
      h++;
      v++;
    end
  endfunction

  // Host replay of the transcript in rx_words. Matches are extended greedily at the start,
  // after every X and after the last code of a gap, never between a gap's open and its extends.
  function automatic string replay(int j);
    logic [255:0] header = job_mem[job_first[j]];
    int tlen = header_tlen(header);
    int qlen = header_qlen(header);
    int x = int'(header[51:48]);
    int o = int'(header[55:52]);
    int e = int'(header[59:56]);
    int count = result_codes(rx_words[0]);
    int tend = result_tend(rx_words[0]);
    int h = 0;
    int v = 0;
    int score = 0;
    int gap = 0;
    int code;
    int following;

    extend(j, tlen, qlen, h, v);
    for (int position = 0; position < count; position++) begin
      code = code_at(count - 1 - position);
      following = position + 1 < count ? code_at(count - 2 - position) : -1;
      if (code == CODE_MISMATCH) begin
        if (h >= tlen || v >= qlen)
          return $sformatf("mismatch past an end at code %0d", position);
        if (target_base(j, h) == query_base(j, v))
          return $sformatf("mismatch on matching bases at code %0d", position);
        h++;
        v++;
        score += x;
        gap = 0;
        extend(j, tlen, qlen, h, v);
      end else begin
        if (code == CODE_INSERTION) begin
          gap = 1;
          score += o + e;
        end else if (code == CODE_DELETION) begin
          gap = 2;
          score += o + e;
        end else begin
          if (gap == 0)
            return $sformatf("gap extend without an open gap at code %0d", position);
          score += e;
        end
        if (gap == 1)
          h++;
        else
          v++;
        if (h > tlen || v > qlen)
          return $sformatf("gap past an end at code %0d", position);
        if (following != CODE_EXTEND) begin
          extend(j, tlen, qlen, h, v);
          gap = 0;
        end
      end
    end
    if (h != tlen || v != qlen)
      return $sformatf("replay stops at (%0d, %0d), not at (%0d, %0d)", h, v, tlen, qlen);
    if (score != 2 * tend)
      return $sformatf("replay scores %0d, end step %0d gives %0d", score, tend, 2 * tend);
    return "";
  endfunction

  function automatic logic [83:0] job_cost(int j);
    return cost_mem[1 + job_source[j]];
  endfunction

  function automatic int find_job(int tag, int wanted_state);
    for (int j = 0; j < job_total; j++)
      if (job_tag[j] == tag && job_state[j] == wanted_state)
        return j;
    return -1;
  endfunction

  function automatic bit top_answers(int j);
    int status = result_status(expected_mem[expected_first[j]]);
    return status == STATUS_OUT_OF_BAND || status == STATUS_MALFORMED;
  endfunction

  // A repeated tag goes first to a copy that is owed its result. A late result of a copy caught
  // by a reset then stands in for it, with the same expected words. The top may answer status
  // 1 and 3 from the header, before the data beats have all been taken.
  function automatic int owed_job(int tag);
    int late = -1;
    for (int j = 0; j < job_total; j++) begin
      if (job_tag[j] != tag)
        continue;
      if (job_state[j] == JOB_SENT && !job_optional[j])
        return j;
      if (job_state[j] == JOB_STARTED && top_answers(j))
        return j;
      if (job_state[j] == JOB_SENT && late < 0)
        late = j;
    end
    return late;
  endfunction

  task automatic check_result();
    logic [63:0] header = rx_words[0];
    int tag = result_tag(header);
    int status = result_status(header);
    int count = result_codes(header);
    int j = owed_job(tag);
    logic [63:0] expected;
    string problem;

    results_taken++;
    if ((header & RESULT_RESERVED_MASK) != 0 || status > STATUS_MALFORMED || count > 256
        || (status != STATUS_GOOD && count != 0)
        || ((status == STATUS_OUT_OF_BAND || status == STATUS_MALFORMED) && result_engine(header) != 0)) begin
      fail($sformatf("result header %h is malformed", header));
    end
    if (j < 0) begin
      if (find_job(tag, JOB_DONE) >= 0)
        fail($sformatf("second result for tag %h, header %h", tag, header));
      else if (find_job(tag, JOB_CUT) >= 0)
        fail($sformatf("result for tag %h, whose job was cut by a reset, header %h", tag, header));
      else if (find_job(tag, JOB_DROPPED) >= 0)
        fail($sformatf("result for tag %h, whose job was in flight at a core reset, header %h", tag, header));
      else if (find_job(tag, JOB_STARTED) >= 0)
        fail($sformatf("result for tag %h before its last beat was sent, header %h", tag, header));
      else
        fail($sformatf("result for unknown tag %h, header %h", tag, header));
      return;
    end

    job_state[j] = JOB_DONE;
    job_result_ns[j] = $realtime;
    job_engine[j] = result_engine(header);
    expected = expected_mem[expected_first[j]];
    if (((header ^ expected) & ~RESULT_ENGINE_MASK) != 0) begin
      fail($sformatf("tag %h: result header %h, expected %h", tag, header, expected));
      return;
    end
    for (int i = 1; i <= ceil_div(count, CODES_PER_WORD); i++) begin
      if (rx_words[i] !== expected_mem[expected_first[j] + i]) begin
        fail($sformatf("tag %h: transcript word %0d is %h, expected %h", tag, i - 1, rx_words[i],
                       expected_mem[expected_first[j] + i]));
        return;
      end
    end
    if (status == STATUS_GOOD) begin
      problem = replay(j);
      replays++;
      if (problem != "")
        fail($sformatf("tag %h: %s", tag, problem));
      good_diagonals += longint'(BAND_WIDTH) * (result_tend(header) + 1);
      good_steps += result_tend(header) + 1;
    end
    if (status == STATUS_GOOD || status == STATUS_STEP_LIMIT) begin
      engine_results[job_engine[j]]++;
      if (cost_cycles(job_cost(j)) > cost_bound(job_cost(j)))
        fail($sformatf("tag %h: the engine takes %0d cycles, over the %0d that the step-cost rule allows", tag,
                       cost_cycles(job_cost(j)), cost_bound(job_cost(j))));
    end
  endtask

  task automatic take_word(logic [63:0] word);
    if (trace)
      note($sformatf("result word %h", word));
    words_taken++;
    last_word_ns = $realtime;
    last_progress_ns = $realtime;
    if (!rx_busy) begin
      rx_words[0] = word;
      rx_count = 1;
      rx_left = ceil_div(result_codes(word), CODES_PER_WORD);
      if (result_codes(word) > 256)
        rx_left = 0;
    end else begin
      rx_words[rx_count] = word;
      rx_count++;
      rx_left--;
    end
    rx_busy = rx_left > 0;
    if (!rx_busy)
      check_result();
  endtask

  always @(posedge fabric_clk) begin
    if (res_valid === 1'b1 && res_ready && fabric_rst_n)
      take_word(res_data);
    res_ready <= next_ready();
  end

  // PORT CHECKS
  // core_down marks times at which the core is known to be held in reset without its port
  // reset: at power-on and while the ring holds the PLL in reset. core_window covers the
  // whole PLL sequence, during which a result may stop short.
  bit core_down = 1'b1;
  bit core_window = 1'b0;
  int fabric_low_cycles = 0;
  int core_low_cycles = 0;
  int fabric_high_cycles = 0;
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  logic [63:0] previous_data;
  int power_on_edges = 0;

  // The resets start low with no falling edge, so a netlist simulation from a random start
  // clears the reset synchronizers only at their first clock edge. No port is judged before
  // the second fabric_clk edge.
  always @(posedge fabric_clk) begin
    if (power_on_edges < 2) begin
      power_on_edges++;
    end
    fabric_low_cycles = fabric_rst_n ? 0 : fabric_low_cycles + 1;
    fabric_high_cycles = fabric_rst_n ? fabric_high_cycles + 1 : 0;
    core_low_cycles = core_rst_n ? 0 : core_low_cycles + 1;

    if (fabric_low_cycles > 2 && (job_ready === 1'b1 || res_valid === 1'b1))
      fail("job_ready or res_valid high during fabric reset");
    if (core_low_cycles > 40 && (job_ready === 1'b1 || res_valid === 1'b1))
      fail("job_ready or res_valid high during core reset");
    if (core_down && power_on_edges == 2 && (job_ready === 1'b1 || res_valid === 1'b1))
      fail("job_ready or res_valid high while the core is held in reset");

    if (fabric_high_cycles > 4) begin
      if ($isunknown(job_ready) || $isunknown(res_valid))
        fail("job_ready or res_valid unknown after reset");
      else if (res_valid && $isunknown(res_data))
        fail("res_data unknown with res_valid");
    end

    if (previous_valid && !previous_ready && fabric_rst_n && core_rst_n && !core_window
        && (res_valid !== 1'b1 || res_data !== previous_data))
      fail($sformatf("result word %h withdrawn or changed before res_ready", previous_data));
    previous_valid = res_valid === 1'b1 && fabric_rst_n;
    previous_ready = res_ready;
    previous_data = res_data;
  end

  // PORT EDGES
  // The router stop samples job_ready and res_valid in its own fabric_clk flops, and they may
  // change only in the time step of a rising fabric_clk edge or while fabric_rst_n is low. Each
  // change is judged 1 ps later, the time precision, when every event of its time step has run,
  // because an edge in the same step must count whatever the order of the processes.
  localparam int PORT_JOB_READY = 0;
  localparam int PORT_RES_VALID = 1;

  realtime fabric_rise_ns = -1.0;
  realtime fabric_reset_ns = -1.0;
  realtime ref_rise_ns = -1.0;
  realtime port_fell_ns [2] = '{default: -1.0};
  realtime port_rose_ns [2] = '{default: -1.0};
  bit port_fell_on_edge [2] = '{default: 1'b0};

  always @(posedge fabric_clk)
    fabric_rise_ns = $realtime;

  always @(negedge fabric_rst_n)
    fabric_reset_ns = $realtime;

  always @(posedge ref_clk)
    ref_rise_ns = $realtime;

  function automatic string port_name(int port);
    return port == PORT_JOB_READY ? "job_ready" : "res_valid";
  endfunction

  task automatic judge_port_change(int port, logic value, logic reset_n);
    realtime changed_ns = $realtime;
    bit on_edge;
    if (value === 1'b0)
      port_fell_ns[port] = changed_ns;
    else if (value === 1'b1)
      port_rose_ns[port] = changed_ns;
    #0.001;
    on_edge = fabric_rise_ns == changed_ns;
    if (value === 1'b0 && port_fell_ns[port] == changed_ns)
      port_fell_on_edge[port] = on_edge;
    if (!on_edge && reset_n === 1'b1 && fabric_reset_ns != changed_ns)
      fail($sformatf("%0s %0s at %0.3f ns, %0.3f ns after a rising edge of fabric_clk", port_name(port),
                     value === 1'b0 ? "fell" : value === 1'b1 ? "rose" : "went unknown", changed_ns,
                     changed_ns - fabric_rise_ns));
  endtask

  always @(posedge job_ready or negedge job_ready)
    fork
      judge_port_change(PORT_JOB_READY, job_ready, fabric_rst_n);
    join_none

  always @(posedge res_valid or negedge res_valid)
    fork
      judge_port_change(PORT_RES_VALID, res_valid, fabric_rst_n);
    join_none

  // STREAM PROBES
  // The mid-stream reset runs strike at cycles inside engine 0, which sign-off's bench may not
  // reach. Only a build with STREAM_PROBES holds tb/tb_stream_probes.sv, and without it those
  // runs fail at once.
  localparam int TRIGGERS = 5;
  localparam int TRIGGER_LATER_WAIT = 0;
  localparam int TRIGGER_INJECT = 1;
  localparam int TRIGGER_TAIL_FETCH = 2;
  localparam int TRIGGER_READ_REQUEST = 3;
  localparam int TRIGGER_READ_ACKNOWLEDGE = 4;
  localparam int STREAM_TRIGGERS [3] = '{TRIGGER_LATER_WAIT, TRIGGER_INJECT, TRIGGER_TAIL_FETCH};

  logic probe_clock;
  logic [TRIGGERS-1:0] trigger;
  int trigger_cycles [TRIGGERS] = '{default: 0};
  int trigger_resets [TRIGGERS] = '{default: 0};

`ifdef STREAM_PROBES
  localparam bit PROBED = 1'b1;

  tb_stream_probes probes (
    .core_clock       (probe_clock),
    .later_wait       (trigger[TRIGGER_LATER_WAIT]),
    .inject           (trigger[TRIGGER_INJECT]),
    .tail_fetch       (trigger[TRIGGER_TAIL_FETCH]),
    .read_request     (trigger[TRIGGER_READ_REQUEST]),
    .read_acknowledge (trigger[TRIGGER_READ_ACKNOWLEDGE])
  );
`else
  localparam bit PROBED = 1'b0;

  assign probe_clock = 1'b0;
  assign trigger = '0;
`endif

  function automatic string trigger_name(int kind);
    case (kind)
      TRIGGER_LATER_WAIT: return "later-form wait";
      TRIGGER_INJECT: return "at-once start";
      TRIGGER_TAIL_FETCH: return "tail stream fetch";
      TRIGGER_READ_REQUEST: return "ring read request crossing";
      default: return "ring read acknowledge crossing";
    endcase
  endfunction

  // Triggers are sampled 0.1 ns after the core clock edge, once the cycle's logic has settled.
  always @(posedge probe_clock) begin
    #0.1;
    for (int k = 0; k < TRIGGERS; k++)
      if (trigger[k])
        trigger_cycles[k]++;
  end

  // WATCHDOG
  initial begin
    forever begin
      #1000.0;
      if ($realtime > run_limit_ns) begin
        fail($sformatf("watchdog: run passed %0.0f ns", run_limit_ns));
        finish_run();
      end
    end
  end

  // RING ACCESSES
  task automatic ring_read(int hop, int address, output logic [15:0] data);
    bit error;
    bit timed_out;
    ring.access(hop, 1'b0, address, 16'h0000, data, error, timed_out);
    if (timed_out)
      fail($sformatf("ring read of node %0d address %02h timed out", hop, address));
    else if (error)
      fail($sformatf("ring read of node %0d address %02h answered with error", hop, address));
  endtask

  task automatic ring_expect(int hop, int address, logic [15:0] expected);
    logic [15:0] data;
    ring_read(hop, address, data);
    if (data !== expected)
      fail($sformatf("node %0d address %02h reads %h, expected %h", hop, address, data, expected));
  endtask

  task automatic ring_write(int hop, int address, logic [15:0] data);
    logic [15:0] reply;
    bit error;
    bit timed_out;
    ring.access(hop, 1'b1, address, data, reply, error, timed_out);
    if (timed_out)
      fail($sformatf("ring write of node %0d address %02h timed out", hop, address));
    else if (error)
      fail($sformatf("ring write of node %0d address %02h answered with error", hop, address));
  endtask

  task automatic ring_refused(int hop, bit write, int address, logic [15:0] data);
    logic [15:0] reply;
    bit error;
    bit timed_out;
    ring.access(hop, write, address, data, reply, error, timed_out);
    if (timed_out)
      fail($sformatf("ring access of node %0d address %02h timed out", hop, address));
    else if (!error)
      fail($sformatf("ring %s of node %0d address %02h accepted, expected an error reply",
                     write ? "write" : "read", hop, address));
  endtask

  // REVISIONS OF EVERY NODE
  task automatic check_revisions();
    ring_expect(TOP_HOP, REG_TOP_REVISION, {8'h00, TOP_REVISION});
    for (int hop = 1; hop < HOPS; hop++)
      ring_expect(hop, REG_ENGINE_REVISION, {8'h00, ENGINE_REVISION});
  endtask

  task automatic ring_status(output logic [2:0] status);
    logic [15:0] data;
    ring_read(TOP_HOP, REG_STATUS, data);
    status = data[2:0];
  endtask

  // BRING-UP
  task automatic power_on();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #95.1;
    ring_rst_n = 1'b1;
    #3.3;
    fabric_rst_n = 1'b1;
    #2.9;
    core_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic wait_status(logic [2:0] wanted, string what);
    logic [2:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      ring_status(status);
      if (status == wanted)
        return;
    end
    fail($sformatf("status stays %b while waiting for %s", status, what));
    finish_run();
  endtask

  // Status 3'b011 is lock, core clock from the PLL and core out of reset.
  task automatic start_pll(int mult);
    ring_write(TOP_HOP, REG_PLL_CONTROL, 16'h0000);
    core_down = 1'b0;
    wait_status(3'b011, "PLL lock");
    core_period_ns = REF_PERIOD_NS / mult;
    note($sformatf("PLL locked at x%0d", mult));
  endtask

  // TRAFFIC
  // A core reset drops every job in flight and every result, so no result may follow for
  // them. After a fabric reset a job in an engine still returns its result, one in the job
  // FIFO does not, and the host cannot tell them apart.
  function automatic void drop_in_flight(bit core);
    rx_busy = 1'b0;
    rx_left = 0;
    for (int j = 0; j < job_total; j++)
      if (job_state[j] == JOB_SENT && !job_optional[j]) begin
        if (core)
          job_state[j] = JOB_DROPPED;
        else
          job_optional[j] = 1'b1;
        results_dropped++;
      end
  endfunction

  task automatic start_sending(int limit);
    send_limit = limit < job_total ? limit : job_total;
    send_enable = 1'b1;
  endtask

  function automatic int jobs_missing();
    int missing = send_limit - send_next;
    for (int j = 0; j < send_next; j++)
      if (job_state[j] == JOB_SENT && !job_optional[j])
        missing++;
    return missing;
  endfunction

  function automatic bit stalled();
    return $realtime - last_progress_ns > stall_limit_ns;
  endfunction

  task automatic stop_stalled(string what);
    fail($sformatf("watchdog: %0s, nothing moved on the job or result port for %0.0f ns", what, stall_limit_ns));
    finish_run();
  endtask

  task automatic wait_results(int count);
    last_progress_ns = $realtime;
    while (results_taken < count) begin
      @(posedge fabric_clk);
      if (stalled())
        stop_stalled($sformatf("%0d of %0d results", results_taken, count));
    end
  endtask

  task automatic wait_done();
    last_progress_ns = $realtime;
    while (jobs_missing() > 0) begin
      @(posedge fabric_clk);
      if (stalled())
        stop_stalled($sformatf("%0d jobs without result", jobs_missing()));
    end
  endtask

  task automatic settle(real idle_ns);
    int words_before = words_taken;
    #(idle_ns);
    if (words_taken != words_before)
      note($sformatf("%0d result words came after the last result expected", words_taken - words_before));
  endtask

  task automatic report_traffic();
    int optional_done = 0;
    for (int j = 0; j < job_total; j++)
      if (job_optional[j] && job_state[j] == JOB_DONE)
        optional_done++;
    note($sformatf("%0d headers taken, %0d jobs cut, %0d results, %0d of %0d in flight at a reset came back",
                   headers_taken, jobs_cut, results_taken, optional_done, results_dropped));
    note($sformatf("results by engine: %0d %0d %0d %0d, %0d transcripts replayed", engine_results[0],
                   engine_results[1], engine_results[2], engine_results[3], replays));
  endtask

  // Counter values before the current set, when an earlier set ran in the same run
  logic [15:0] base_accepted = '0;
  logic [15:0] base_sent = '0;
  logic [15:0] base_done [ENGINES] = '{default: '0};
  logic [15:0] base_steps [ENGINES] = '{default: '0};
  logic [15:0] base_pauses [ENGINES] = '{default: '0};
  logic [15:0] base_cycles [ENGINES] = '{default: '0};

  task automatic snapshot_counters();
    ring_read(TOP_HOP, REG_JOBS_ACCEPTED, base_accepted);
    ring_read(TOP_HOP, REG_RESULTS_SENT, base_sent);
    for (int e = 0; e < ENGINES; e++) begin
      ring_read(e + 1, REG_JOBS_DONE, base_done[e]);
      ring_read(e + 1, REG_STEPS, base_steps[e]);
      ring_read(e + 1, REG_PAUSES, base_pauses[e]);
      ring_read(e + 1, REG_JOB_CYCLES, base_cycles[e]);
    end
  endtask

  // Counters after clean traffic, over the jobs whose header was taken from since_ns on. Each
  // engine's steps and pause cycles are the sums of the model's figures for the jobs it ran.
  // Its job cycles count a done word that waits for done_ready, which the cost rule leaves
  // out, but the result path of these runs never holds it, so they too must match.
  task automatic check_counters(real since_ns);
    logic [15:0] data;
    int accepted = 0;
    int sent = 0;
    int done [ENGINES];
    int steps [ENGINES];
    int pauses [ENGINES];
    int cycles [ENGINES];
    int status;
    int engine;

    for (int e = 0; e < ENGINES; e++) begin
      done[e] = 0;
      steps[e] = 0;
      pauses[e] = 0;
      cycles[e] = 0;
    end
    for (int j = 0; j < job_total; j++) begin
      if (job_state[j] == JOB_WAITING || job_accept_ns[j] < since_ns)
        continue;
      accepted++;
      if (job_state[j] != JOB_DONE)
        continue;
      sent++;
      status = result_status(expected_mem[expected_first[j]]);
      engine = job_engine[j];
      if (status == STATUS_GOOD || status == STATUS_STEP_LIMIT) begin
        done[engine]++;
        steps[engine] += cost_steps(job_cost(j));
        pauses[engine] += cost_pauses(job_cost(j));
        cycles[engine] += cost_cycles(job_cost(j));
      end
    end

    ring_expect(TOP_HOP, REG_JOBS_ACCEPTED, base_accepted + 16'(accepted));
    ring_expect(TOP_HOP, REG_RESULTS_SENT, base_sent + 16'(sent));
    for (int e = 0; e < ENGINES; e++) begin
      ring_expect(e + 1, REG_JOBS_DONE, base_done[e] + 16'(done[e]));
      ring_expect(e + 1, REG_ENGINE_STATUS, 16'h0000);
      ring_read(e + 1, REG_STEPS, data);
      data -= base_steps[e];
      if (data != 16'(steps[e]))
        fail($sformatf("engine %0d launched %0d steps, the model gives %0d for its %0d jobs", e, data,
                       steps[e], done[e]));
      ring_read(e + 1, REG_PAUSES, data);
      data -= base_pauses[e];
      if (data != 16'(pauses[e]))
        fail($sformatf("engine %0d counted %0d pause cycles, the model gives %0d for its %0d jobs", e, data,
                       pauses[e], done[e]));
      ring_read(e + 1, REG_JOB_CYCLES, data);
      data -= base_cycles[e];
      if (data != 16'(cycles[e]))
        fail($sformatf("engine %0d took %0d job cycles, the model gives %0d for its %0d jobs", e, data,
                       16'(cycles[e]), done[e]));
      note($sformatf("engine %0d: %0d jobs, %0d steps, %0d pause cycles, %0d job cycles against %0d", e, done[e],
                     steps[e], pauses[e], data, 16'(cycles[e])));
    end
  endtask

  task automatic run_clean(string set_name);
    load_set(set_name);
    start_sending(job_total);
    power_on();
    start_pll(MULT_DEFAULT);
    wait_done();
    settle(2000.0);
    report_traffic();
    check_counters(0.0);
  endtask

  // DIRECTED, RANDOM AND BACK-PRESSURE RUNS
  // With every engine idle, the dispatcher gives the four copies of a job one engine each.
  task automatic run_everywhere(int j);
    for (int e = 0; e < ENGINES; e++)
      void'(repeat_job(j));
    start_sending(job_total);
    wait_done();
  endtask

  task automatic run_directed();
    run_clean("directed");

    // gaps at the last step, then each on every engine
    load_set("ends");
    snapshot_counters();
    start_sending(job_total);
    wait_done();
    for (int j = 0; j < set_jobs; j++)
      run_everywhere(j);
    settle(1000.0);
    report_traffic();
    check_counters(0.0);
  endtask

  task automatic run_random();
    gap_percent = 10;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    run_clean($sformatf("random%0d", seed));
  endtask

  task automatic run_backpressure();
    gap_percent = 40;
    ready_mode = READY_BURSTS;
    run_clean("backpressure");
  endtask

  // LONG MATCHES
  // A repeat shares the lines of its job in the set, under the same tag.
  function automatic int repeat_job(int j);
    int copy = job_total;
    job_first[copy] = job_first[j];
    job_length[copy] = job_length[j];
    job_tag[copy] = job_tag[j];
    job_source[copy] = job_source[j];
    expected_first[copy] = expected_first[j];
    job_state[copy] = JOB_WAITING;
    job_optional[copy] = 1'b0;
    job_engine[copy] = -1;
    job_total++;
    return copy;
  endfunction

  // The engine is not known until the result names it, so every engine's counters are read
  // before the job is sent. Alone, the done word never waits for done_ready, so the job cycles
  // counted at the engine are exactly the cost rule's.
  task automatic run_alone(int j, output int engine, output int cycles);
    logic [15:0] steps_before [ENGINES];
    logic [15:0] pauses_before [ENGINES];
    logic [15:0] cycles_before [ENGINES];
    logic [15:0] steps_after;
    logic [15:0] pauses_after;
    logic [15:0] cycles_after;
    logic [83:0] cost;
    int copy;

    for (int e = 0; e < ENGINES; e++) begin
      ring_read(e + 1, REG_STEPS, steps_before[e]);
      ring_read(e + 1, REG_PAUSES, pauses_before[e]);
      ring_read(e + 1, REG_JOB_CYCLES, cycles_before[e]);
    end
    copy = repeat_job(j);
    start_sending(job_total);
    wait_done();
    engine = job_engine[copy];
    cost = job_cost(copy);

    ring_read(engine + 1, REG_STEPS, steps_after);
    ring_read(engine + 1, REG_PAUSES, pauses_after);
    ring_read(engine + 1, REG_JOB_CYCLES, cycles_after);
    cycles = int'(16'(cycles_after - cycles_before[engine]));
    if (16'(steps_after - steps_before[engine]) != 16'(cost_steps(cost)))
      fail($sformatf("tag %h launched %0d steps on engine %0d, the model gives %0d", job_tag[copy],
                     16'(steps_after - steps_before[engine]), engine, cost_steps(cost)));
    if (16'(pauses_after - pauses_before[engine]) != 16'(cost_pauses(cost)))
      fail($sformatf("tag %h paused %0d cycles on engine %0d, the model gives %0d", job_tag[copy],
                     16'(pauses_after - pauses_before[engine]), engine, cost_pauses(cost)));
    if (cycles != cost_cycles(cost))
      fail($sformatf("tag %h took %0d engine cycles on engine %0d, the model gives %0d", job_tag[copy], cycles,
                     engine, cost_cycles(cost)));
    if (cycles > cost_bound(cost))
      fail($sformatf("tag %h took %0d engine cycles on engine %0d, over the %0d that the step-cost rule allows",
                     job_tag[copy], cycles, engine, cost_bound(cost)));
    note($sformatf("tag %h on engine %0d: %0d pause cycles, %0d engine cycles, %0d core cycles from header to result",
                   job_tag[copy], engine, cost_pauses(cost), cycles,
                   int'((job_result_ns[copy] - job_accept_ns[copy]) / core_period_ns)));
  endtask

  // The set runs once with every engine busy. Then each job runs alone four times in a row, which
  // the round robin spreads over the four engines. The set holds the identical 4,096-base pair
  // twice, so an engine runs it twice in a row.
  task automatic run_long_match();
    int identical = -1;
    int review_r5 = -1;
    int engine_jobs [ENGINES];
    int engine;
    int cycles;
    int review_r5_cycles = 0;
    int identical_cycles = 0;
    logic [255:0] header;
    logic [63:0] result;

    load_set("long_match");
    for (int j = 0; j < job_total; j++) begin
      header = job_mem[job_first[j]];
      result = expected_mem[expected_first[j]];
      if (header_tlen(header) == MAX_LENGTH && header_qlen(header) == MAX_LENGTH
          && result_status(result) == STATUS_GOOD && result_tend(result) == 0 && identical < 0)
        identical = j;
      if (header_tlen(header) == MAX_LENGTH && header_qlen(header) == MAX_LENGTH
          && result_status(result) == STATUS_GOOD && result_codes(result) == 1 && review_r5 < 0)
        review_r5 = j;
    end
    if (identical < 0 || review_r5 < 0) begin
      fail("long_match holds no identical 4,096-base pair or no pair of case R5");
      finish_run();
    end

    start_sending(job_total);
    power_on();
    start_pll(MULT_DEFAULT);
    wait_done();
    check_counters(0.0);

    for (int e = 0; e < ENGINES; e++)
      engine_jobs[e] = 0;
    for (int j = 0; j < set_jobs; j++) begin
      for (int copy = 0; copy < ENGINES; copy++) begin
        run_alone(j, engine, cycles);
        if (j == identical) begin
          engine_jobs[engine]++;
          identical_cycles = (cycles > identical_cycles) ? cycles : identical_cycles;
        end
        if (j == review_r5)
          review_r5_cycles = (cycles > review_r5_cycles) ? cycles : review_r5_cycles;
      end
    end
    note($sformatf("identical pair alone on engines %0d %0d %0d %0d times", engine_jobs[0], engine_jobs[1],
                   engine_jobs[2], engine_jobs[3]));

    settle(2000.0);
    report_traffic();
    check_counters(0.0);

    // The most cycles that any engine took for each job alone
    if (!finished) begin
      $display("FIGURE review_r5_cycles %0d", review_r5_cycles);
      $display("FIGURE identical_pair_cycles %0d", identical_cycles);
    end
  endtask

  // STREAM HAZARDS
  // The set runs once with every engine busy, then each job alone on every engine.
  task automatic run_review();
    int engine;
    int cycles;

    load_set("review");
    start_sending(job_total);
    power_on();
    start_pll(MULT_DEFAULT);
    wait_done();
    check_counters(0.0);

    for (int j = 0; j < set_jobs; j++)
      for (int copy = 0; copy < ENGINES; copy++)
        run_alone(j, engine, cycles);

    settle(2000.0);
    report_traffic();
    check_counters(0.0);
  endtask

  // SUSTAINED WORKLOAD
  // The throughput window opens once every engine has computed a step and closes when the last
  // header is taken, while the job input is still full and every engine busy. Diagonals in the
  // window come from the engines' step counters, read over the ring at both ends in the same
  // order, so each engine's share covers a window of the same length. Those counters also count
  // the few steps started past a job's end. The cycle figure runs from the first header taken
  // to the last result word.
  task automatic read_steps(output int total, output real middle_ns);
    logic [15:0] data;
    real start_ns = $realtime;
    total = 0;
    for (int e = 0; e < ENGINES; e++) begin
      ring_read(e + 1, REG_STEPS, data);
      total += int'(data);
    end
    middle_ns = (start_ns + $realtime) / 2.0;
  endtask

  task automatic run_workload();
    logic [15:0] data;
    int started;
    int open_steps;
    int close_steps;
    real open_ns;
    real close_ns;
    real window_cycles;
    real run_cycles;

    load_set("workload");
    start_sending(job_total);
    power_on();
    start_pll(MULT_DEFAULT);

    started = 0;
    while (started < ENGINES) begin
      if (stalled())
        stop_stalled("an engine never starts");
      started = 0;
      for (int e = 0; e < ENGINES; e++) begin
        ring_read(e + 1, REG_STEPS, data);
        if (data != 0)
          started++;
      end
    end
    read_steps(open_steps, open_ns);
    while (headers_taken < job_total) begin
      @(posedge fabric_clk);
      if (stalled())
        stop_stalled("the last job is never taken");
    end
    read_steps(close_steps, close_ns);

    wait_done();
    settle(2000.0);
    report_traffic();
    check_counters(0.0);

    window_cycles = (close_ns - open_ns) / core_period_ns;
    run_cycles = (last_word_ns - first_accept_ns) / core_period_ns;
    note($sformatf("window of %0.0f cycles: %0d steps", window_cycles, close_steps - open_steps));
    note($sformatf("whole run of %0.0f cycles: %0d good steps, %0.2f diagonals a cycle", run_cycles, good_steps,
                   real'(good_diagonals) / run_cycles));
    if (!finished) begin
      $display("FIGURE diagonals_per_cycle %0.2f", real'(BAND_WIDTH * (close_steps - open_steps)) / window_cycles);
      $display("FIGURE cycles %0d", longint'(run_cycles));
    end
  endtask

  // RESETS ALONE
  task automatic wait_mid_traffic();
    real start_ns = $realtime;
    while (!(rx_busy && send_beat > 0) && $realtime - start_ns < 20_000.0)
      @(posedge fabric_clk);
    note($sformatf("reset with %0s result and %0s job in flight", rx_busy ? "a partial" : "no partial",
                   send_beat > 0 ? "a partial" : "no partial"));
  endtask

  // RESET SWEEPS
  // At each point a result waits at the port with res_ready low and a job beat is offered with
  // job_ready high when the core reset falls, at a set time in the fabric_clk cycle. Both ports
  // must be low from the second rising edge of fabric_clk after it, or the third when the reset
  // falls on an edge.
  localparam int SWEEP_POINTS = 6;
  localparam int SWEEP_PS [SWEEP_POINTS] = '{0, 100, 300, 500, 700, 900};

  int sweep_short = 0;                     // the set's quickest job
  int sweep_long = 0;                      // the set's job of the most beats

  task automatic pick_sweep_jobs();
    for (int j = 1; j < set_jobs; j++) begin
      if (cost_cycles(job_cost(j)) < cost_cycles(job_cost(sweep_short)))
        sweep_short = j;
      if (job_length[j] > job_length[sweep_long])
        sweep_long = j;
    end
  endtask

  // Returns with a result waiting at the port, every queued job sent and the job FIFO drained,
  // so that the first beats of the next job are taken at once.
  task automatic hold_result();
    int quiet = 0;
    res_hold = 1'b1;
    queue_copies(sweep_short, 1);
    last_progress_ns = $realtime;
    while (quiet < 16) begin
      @(posedge fabric_clk);
      #0.5;
      if (res_valid === 1'b1 && job_ready === 1'b1 && !job_valid && send_next == send_limit)
        quiet++;
      else
        quiet = 0;
      if (stalled())
        stop_stalled("no result comes to be held at the port");
    end
  endtask

  function automatic string describe_fall(int port, realtime asserted_ns);
    if (port_fell_ns[port] < asserted_ns)
      return $sformatf("%0s still high", port_name(port));
    return $sformatf("%0s fell %0.3f ns later %0s", port_name(port), port_fell_ns[port] - asserted_ns,
                     port_fell_on_edge[port] ? "at an edge" : "between edges");
  endfunction

  // Called at or after asserted_ns and before the next rising edge of fabric_clk. An edge at
  // asserted_ns itself is not counted.
  task automatic check_ports_close(string cause, int point_ps, realtime asserted_ns, output realtime closed_ns);
    if ($realtime < asserted_ns + 0.001)
      #(asserted_ns + 0.001 - $realtime);
    repeat (2) @(posedge fabric_clk);
    closed_ns = $realtime;
    #0.1;
    note($sformatf("%0s %0d ps after a fabric_clk edge: %0s, %0s", cause, point_ps,
                   describe_fall(PORT_JOB_READY, asserted_ns), describe_fall(PORT_RES_VALID, asserted_ns)));
    if (job_ready !== 1'b0 || res_valid !== 1'b0)
      fail($sformatf("%0s %0d ps after a fabric_clk edge: job_ready %b and res_valid %b after the second edge",
                     cause, point_ps, job_ready, res_valid));
  endtask

  task automatic check_ports_stay_closed(string cause, int point_ps, realtime closed_ns);
    for (int port = 0; port < 2; port++)
      if (port_rose_ns[port] >= closed_ns)
        fail($sformatf("%0s %0d ps after a fabric_clk edge: %0s rose at %0.3f ns, during the reset", cause,
                       point_ps, port_name(port), port_rose_ns[port]));
  endtask

  // The reset falls in the first cycle in which both ports are open at the point, which for
  // 0 ps is judged just before the edge.
  task automatic core_reset_point(int point_ps, output realtime release_ns);
    realtime asserted_ns;
    realtime closed_ns;
    bit open = 1'b0;
    int cycles = 0;

    // both ports open
    hold_result();
    queue_copies(sweep_long, 2);
    while (!open) begin
      @(posedge fabric_clk);
      #(point_ps == 0 ? 0.999 : real'(point_ps) / 1000.0 - 0.001);
      open = job_valid && job_ready === 1'b1 && res_valid === 1'b1;
      if (++cycles > 64) begin
        fail($sformatf("core_rst_n %0d ps after a fabric_clk edge: both ports never open at once", point_ps));
        finish_run();
      end
    end

    // reset at the point
    if (point_ps == 0)
      @(posedge fabric_clk);
    else
      #0.001;
    core_rst_n = 1'b0;
    asserted_ns = $realtime;
    check_ports_close("core_rst_n", point_ps, asserted_ns, closed_ns);

    // release
    repeat (8) @(posedge fabric_clk);
    check_ports_stay_closed("core_rst_n", point_ps, closed_ns);
    drop_in_flight(1'b1);
    @(posedge fabric_clk);
    #0.4;
    core_rst_n = 1'b1;
    release_ns = $realtime;
  endtask

  task automatic sweep_core_reset(output realtime release_ns);
    pick_sweep_jobs();
    for (int point = 0; point < SWEEP_POINTS; point++)
      core_reset_point(SWEEP_PS[point], release_ns);
    res_hold = 1'b0;
  endtask

  task automatic run_core_reset();
    logic [15:0] data;
    logic [2:0] status;
    bit error;
    bit timed_out;
    int headers_before;
    real release_ns;

    ready_mode = READY_BURSTS;
    gap_percent = 5;
    load_set("random1");
    start_sending(job_total);
    power_on();
    start_pll(MULT_DEFAULT);
    wait_results(2);
    wait_mid_traffic();

    // reset during a ring access
    fork
      ring.access(3, 1'b0, REG_STEPS, 16'h0000, data, error, timed_out);
      begin
        #25.3;
        core_rst_n = 1'b0;
        note("core_rst_n asserted");
      end
    join
    if (timed_out)
      fail("core register access during core reset got no reply");
    note($sformatf("access across the core reset: error %0d, data %h", error, data));
    repeat (50) @(posedge fabric_clk);
    drop_in_flight(1'b1);

    // core registers refused
    ring_refused(TOP_HOP, 1'b0, REG_JOBS_ACCEPTED, 16'h0000);
    ring_refused(2, 1'b0, REG_JOBS_DONE, 16'h0000);
    ring_expect(2, REG_ID, ENGINE_ID);
    ring_status(status);
    if (status != 3'b111)
      fail($sformatf("status %b during core reset, expected 111", status));

    // accesses right after release
    @(posedge fabric_clk);
    #0.4;
    core_rst_n = 1'b1;
    release_ns = $realtime;
    note("core_rst_n released");
    headers_before = headers_taken;
    ring.access(TOP_HOP, 1'b0, REG_JOBS_ACCEPTED, 16'h0000, data, error, timed_out);
    if (timed_out)
      fail("first ring access after core reset got no reply");
    else if (!error && int'(data) > headers_taken - headers_before)
      fail($sformatf("jobs accepted reads %0d right after core reset", data));

    wait_done();
    settle(2000.0);
    report_traffic();
    check_counters(release_ns);
    ring_expect(TOP_HOP, REG_PLL_CONTROL, 16'h0000);
    ring_expect(TOP_HOP, REG_PLL_MULT, 16'(MULT_DEFAULT));
    ring_expect(TOP_HOP, REG_PLL_TRIM, 16'(TRIM_DEFAULT));

    // resets swept over the fabric_clk cycle
    sweep_core_reset(release_ns);
    wait_done();
    settle(2000.0);
    report_traffic();
    check_counters(release_ns);
  endtask

  // The sender offers the next header and nothing after it, and the reset falls while the
  // dispatcher waits for the data beats.
  task automatic reset_after_header();
    last_progress_ns = $realtime;
    while (!job_valid) begin
      @(posedge fabric_clk);
      if (stalled())
        stop_stalled("the header is never offered");
    end
    send_stall = 1'b1;
    while (send_beat == 0) begin
      @(posedge fabric_clk);
      if (stalled())
        stop_stalled("the header is never taken");
    end
    repeat (40) @(posedge fabric_clk);
    #0.4;
    fabric_rst_n = 1'b0;
    note($sformatf("fabric_rst_n asserted after the header of tag %h", job_tag[send_next]));
    repeat (20) @(posedge fabric_clk);
    #0.4;
    fabric_rst_n = 1'b1;
    note("fabric_rst_n released");
    send_stall = 1'b0;
    drop_in_flight(1'b0);
  endtask

  // A clean run of the long pair gives the time from its last beat to its result. The resets
  // then fall at several points before that time, while the walker writes the transcript, each
  // with a lone header queued behind the walk.
  task automatic reset_during_walks();
    int pair = -1;
    int lone = -1;
    int copy;
    real latency_ns;
    real wait_ns;

    settle(5000.0);
    load_set("transcripts");
    for (int j = 0; j < job_total; j++) begin
      if (result_codes(expected_mem[expected_first[j]]) > 7 * CODES_PER_WORD && pair < 0)
        pair = j;
      if (job_length[j] == 1 && lone < 0)
        lone = j;
    end
    if (pair < 0 || lone < 0) begin
      fail("set transcripts needs an eight-word transcript and a lone header");
      finish_run();
    end

    // load of many beats cut
    copy = repeat_job(pair);
    start_sending(job_total);
    reset_after_header();

    // clean run
    copy = repeat_job(pair);
    start_sending(job_total);
    wait_done();
    latency_ns = job_result_ns[copy] - job_sent_ns[copy];
    note($sformatf("eight-word result %0.0f ns after its last beat", latency_ns));

    for (int back_ns = 100; back_ns <= 900; back_ns += 200) begin
      copy = repeat_job(pair);
      start_sending(job_total);
      last_progress_ns = $realtime;
      while (job_state[copy] != JOB_SENT) begin
        @(posedge fabric_clk);
        if (stalled())
          stop_stalled("the long pair is never sent");
      end
      wait_ns = latency_ns - real'(back_ns) - 60.0;
      if (wait_ns > 0.0)
        #(wait_ns);
      copy = repeat_job(lone);
      start_sending(job_total);
      #60.0;
      @(posedge fabric_clk);
      #0.4;
      fabric_rst_n = 1'b0;
      note($sformatf("fabric_rst_n asserted %0d ns before the eight-word result", back_ns));
      repeat (20) @(posedge fabric_clk);
      #0.4;
      fabric_rst_n = 1'b1;
      drop_in_flight(1'b0);
      settle(2000.0);
    end

    // clean again
    repeat_job(pair);
    repeat_job(lone);
    start_sending(job_total);
    wait_done();
    settle(2000.0);
  endtask

  task automatic run_fabric_reset();
    logic [15:0] data;
    logic [2:0] status;

    ready_mode = READY_RANDOM;
    ready_percent = 50;
    gap_percent = 5;
    load_set("random1");
    power_on();
    start_pll(MULT_DEFAULT);

    // reset during the first load
    start_sending(job_total);
    reset_after_header();

    // reset mid-result and mid-job
    wait_results(2);
    wait_mid_traffic();
    @(posedge fabric_clk);
    #0.4;
    fabric_rst_n = 1'b0;
    note("fabric_rst_n asserted");

    // core and ring carry on
    ring_status(status);
    if (status != 3'b011)
      fail($sformatf("status %b during fabric reset, expected 011", status));
    ring_read(1, REG_JOBS_DONE, data);

    // job right after release
    @(posedge fabric_clk);
    #0.4;
    fabric_rst_n = 1'b1;
    note("fabric_rst_n released");
    drop_in_flight(1'b0);

    wait_done();
    settle(2000.0);
    report_traffic();

    reset_during_walks();
    report_traffic();
  endtask

  task automatic run_ring_reset();
    logic [15:0] data;
    logic [2:0] status;
    bit error;
    bit timed_out;
    int results_before;

    gap_percent = 5;
    load_set("random1");
    start_sending(job_total);
    power_on();
    ring_write(TOP_HOP, REG_PLL_TRIM, 16'd5);
    start_pll(MULT_DEFAULT);
    wait_results(2);

    // reset during a ring access
    fork
      ring.access(4, 1'b0, REG_STEPS, 16'h0000, data, error, timed_out);
      begin
        #35.2;
        ring_rst_n = 1'b0;
        note("ring_rst_n asserted");
      end
    join
    #200.0;

    // access right after release
    @(posedge ring_clk);
    #3.1;
    ring_rst_n = 1'b1;
    note("ring_rst_n released");
    results_before = results_taken;
    ring.access(TOP_HOP, 1'b0, REG_RESULTS_SENT, 16'h0000, data, error, timed_out);
    if (timed_out)
      note("first access after ring reset got no reply");
    else if (error)
      note("first access after ring reset answered with error");
    else if (int'(data) < results_before || int'(data) > results_taken + 32)
      fail($sformatf("results sent reads %0d after ring reset, %0d results received", data, results_before));
    ring_expect(TOP_HOP, REG_ID, TOP_ID);

    // After a second reset, flit A is sampled at the fourth rising edge, the first that
    // must be served.
    @(posedge ring_clk);
    #2.3;
    ring_rst_n = 1'b0;
    #40.0;
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_read(TOP_HOP, REG_JOBS_ACCEPTED, data);
    if (int'(data) > headers_taken)
      fail($sformatf("jobs accepted reads %0d, only %0d headers sent", data, headers_taken));

    // PLL untouched
    ring_expect(TOP_HOP, REG_PLL_CONTROL, 16'h0000);
    ring_expect(TOP_HOP, REG_PLL_MULT, 16'(MULT_DEFAULT));
    ring_expect(TOP_HOP, REG_PLL_TRIM, 16'd5);
    ring_status(status);
    if (status != 3'b011)
      fail($sformatf("status %b after ring reset, expected 011", status));

    // every job completes, none dropped
    wait_done();
    settle(2000.0);
    report_traffic();
    check_counters(0.0);

    // power-on reset of the PLL registers
    @(posedge ring_clk);
    #4.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #100.0;
    core_down = 1'b1;
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_expect(TOP_HOP, REG_PLL_CONTROL, 16'h0001);
    ring_expect(TOP_HOP, REG_PLL_MULT, 16'(MULT_DEFAULT));
    ring_expect(TOP_HOP, REG_PLL_TRIM, 16'(TRIM_DEFAULT));
    ring_status(status);
    if (status != 3'b100)
      fail($sformatf("status %b after core and ring reset, expected 100", status));
  endtask

  // REGISTER RING
  task automatic run_ring();
    logic [15:0] data;
    logic [2:0] status;
    bit error;
    bit timed_out;
    int busy_seen = 0;
    int hop;
    int expected_top;
    int expected_engine;

    load_set("directed");
    power_on();

    // identities and power-on values
    ring_expect(TOP_HOP, REG_ID, TOP_ID);
    for (int hop = 1; hop < HOPS; hop++)
      ring_expect(hop, REG_ID, ENGINE_ID);
    check_revisions();
    ring_expect(TOP_HOP, REG_PLL_CONTROL, 16'h0001);
    ring_expect(TOP_HOP, REG_PLL_MULT, 16'(MULT_DEFAULT));
    ring_expect(TOP_HOP, REG_PLL_TRIM, 16'(TRIM_DEFAULT));
    ring_status(status);
    if (status != 3'b100)
      fail($sformatf("status %b at power-on, expected 100", status));

    // core registers refused at power-on
    ring_refused(TOP_HOP, 1'b0, REG_JOBS_ACCEPTED, 16'h0000);
    ring_refused(TOP_HOP, 1'b0, REG_RESULTS_SENT, 16'h0000);
    for (int hop = 1; hop < HOPS; hop++)
      for (int address = REG_JOBS_DONE; address <= REG_PAUSES; address++)
        ring_refused(hop, 1'b0, address, 16'h0000);

    // PLL control rewritten in reset
    ring_write(TOP_HOP, REG_PLL_CONTROL, 16'h0001);
    ring_expect(TOP_HOP, REG_PLL_CONTROL, 16'h0001);

    // requests past the cluster
    ring.pass_through(HOPS, REG_ID);
    ring.pass_through(HOPS + 7, REG_STATUS);
    ring_expect(TOP_HOP, REG_ID, TOP_ID);

    // counters from zero
    start_pll(MULT_DEFAULT);
    ring_expect(TOP_HOP, REG_JOBS_ACCEPTED, 16'h0000);
    ring_expect(TOP_HOP, REG_RESULTS_SENT, 16'h0000);
    for (int hop = 1; hop < HOPS; hop++)
      for (int address = REG_JOBS_DONE; address <= REG_JOB_CYCLES; address++)
        ring_expect(hop, address, 16'h0000);

    // illegal accesses refused
    ring_refused(TOP_HOP, 1'b1, REG_ID, 16'h1234);
    ring_refused(TOP_HOP, 1'b1, REG_STATUS, 16'h0007);
    ring_refused(TOP_HOP, 1'b1, REG_TOP_REVISION, 16'h00FF);
    ring_refused(TOP_HOP, 1'b0, 8'h06, 16'h0000);
    ring_refused(TOP_HOP, 1'b0, 8'h0F, 16'h0000);
    ring_refused(TOP_HOP, 1'b1, REG_JOBS_ACCEPTED, 16'h00AA);
    ring_refused(TOP_HOP, 1'b0, 8'h12, 16'h0000);
    ring_refused(TOP_HOP, 1'b0, 8'hFF, 16'h0000);
    for (int hop = 1; hop < HOPS; hop++) begin
      ring_refused(hop, 1'b1, REG_ID, 16'h4321);
      ring_refused(hop, 1'b1, REG_ENGINE_REVISION, 16'h5AFF);
      ring_refused(hop, 1'b0, 8'h02, 16'h0000);
      ring_refused(hop, 1'b1, REG_JOBS_DONE, 16'h0055);
      ring_refused(hop, 1'b0, 8'h15, 16'h0000);
    end

    // write data that reads as a request to the node itself
    for (int hop = 0; hop < HOPS; hop++) begin
      ring_refused(hop, 1'b1, REG_JOBS_DONE, 16'h8011);
      ring_refused(hop, 1'b1, REG_ID, 16'h8013);
    end
    ring_expect(TOP_HOP, REG_ID, TOP_ID);
    ring_expect(2, REG_ID, ENGINE_ID);
    check_revisions();
    ring_expect(TOP_HOP, REG_JOBS_ACCEPTED, 16'h0000);
    ring_expect(4, REG_JOBS_DONE, 16'h0000);

    // PLL control rewritten running
    ring_write(TOP_HOP, REG_PLL_CONTROL, 16'h0000);
    ring_status(status);
    if (status != 3'b011)
      fail($sformatf("status %b after writing PLL control 0 again, expected 011", status));

    // back-to-back accesses during traffic
    start_sending(job_total);
    while (jobs_missing() > 0) begin
      for (int hop = 1; hop < HOPS; hop++) begin
        ring_read(hop, REG_ENGINE_STATUS, data);
        if (data[0])
          busy_seen++;
      end
      if (stalled())
        stop_stalled("traffic stops during ring accesses");
    end
    note($sformatf("engines seen busy %0d times", busy_seen));
    wait_done();
    settle(1000.0);
    report_traffic();
    check_counters(0.0);

    // core resets across ring accesses
    expected_top = headers_taken;
    expected_engine = engine_results[0];
    for (int offset = 15; offset <= 75; offset += 10) begin
      hop = (offset / 10) % 2;
      fork
        ring.access(hop, 1'b0, REG_JOBS_ACCEPTED, 16'h0000, data, error, timed_out);
        begin
          @(posedge ring_clk);
          #(real'(offset));
          core_rst_n = 1'b0;
        end
      join
      if (timed_out)
        fail($sformatf("access to node %0d across a core reset got no reply", hop));
      else if (!error && int'(data) != (hop == 0 ? expected_top : expected_engine))
        fail($sformatf("node %0d address 10 reads %0d across a core reset", hop, data));
      #100.0;
      core_rst_n = 1'b1;
      wait_status(3'b011, "core out of reset");
      expected_top = 0;
      expected_engine = 0;
    end

    // core reset clears counters
    @(posedge ring_clk);
    #1.7;
    core_rst_n = 1'b0;
    ring_refused(TOP_HOP, 1'b0, REG_RESULTS_SENT, 16'h0000);
    ring_refused(3, 1'b0, REG_JOBS_DONE, 16'h0000);
    ring_expect(3, REG_ID, ENGINE_ID);
    ring_status(status);
    if (status != 3'b111)
      fail($sformatf("status %b during core reset, expected 111", status));
    #0.9;
    core_rst_n = 1'b1;
    wait_status(3'b011, "core out of reset");
    ring_expect(TOP_HOP, REG_JOBS_ACCEPTED, 16'h0000);
    ring_expect(3, REG_JOBS_DONE, 16'h0000);
  endtask

  // PLL
  // The host stops both ports before it resets the PLL, so that the reset cuts no transfer
  // it does not know about. Jobs in flight may then be lost.
  task automatic restart_pll(int mult, int trim);
    host_hold = 1'b1;
    res_hold = 1'b1;
    core_window = 1'b1;
    repeat (4) @(posedge fabric_clk);
    ring_write(TOP_HOP, REG_PLL_CONTROL, 16'h0001);
    wait_status(3'b100, "core reset after the PLL reset");
    core_down = 1'b1;
    drop_in_flight(1'b1);
    ring_write(TOP_HOP, REG_PLL_MULT, 16'(mult));
    ring_write(TOP_HOP, REG_PLL_TRIM, 16'(trim));
    ring_expect(TOP_HOP, REG_PLL_MULT, 16'(mult));
    ring_expect(TOP_HOP, REG_PLL_TRIM, 16'(trim));
    start_pll(mult);
    host_hold = 1'b0;
    res_hold = 1'b0;
    core_window = 1'b0;
  endtask

  // Lock loss comes unannounced, so only the job port is held. Result words keep coming
  // until the core reset reaches the result path.
  task automatic lose_lock();
    host_hold = 1'b1;
    core_window = 1'b1;
    pll_model_pkg::force_unlock = 1'b1;
    note("PLL lock forced off");
    wait_status(3'b100, "core reset after lock loss");
    core_down = 1'b1;
    drop_in_flight(1'b1);
    #500.0;
    core_down = 1'b0;
    pll_model_pkg::force_unlock = 1'b0;
    wait_status(3'b011, "lock after lock loss");
    note("PLL locked again");
    host_hold = 1'b0;
    core_window = 1'b0;
  endtask

  // PLL CONTROL SWEEP
  // ref_clk keeps one phase to fabric_clk, and a later write cannot move the hold within the
  // fabric_clk cycle. The bench stretches a low phase of fabric_clk instead.
  task automatic measure_ref_phase(output int phase_ps);
    realtime edge_ns;
    @(posedge ref_clk);
    edge_ns = $realtime;
    #0.001;
    phase_ps = $rtoi((edge_ns - fabric_rise_ns) * 1000.0 + 0.5);
  endtask

  task automatic move_ref_phase(int wanted_ps);
    int phase_ps;
    measure_ref_phase(phase_ps);
    if (phase_ps != wanted_ps) begin
      clocks.fabric_stretch_ns = real'((phase_ps - wanted_ps + 1000) % 1000) / 1000.0;
      repeat (2) @(posedge fabric_clk);
      measure_ref_phase(phase_ps);
    end
    if (phase_ps != wanted_ps)
      fail($sformatf("ref_clk edges %0d ps into the fabric_clk cycle, not %0d", phase_ps, wanted_ps));
  endtask

  // The write leaves at a rising edge of ring_clk, which keeps one phase to ref_clk, and the hold
  // sets the same time after every write. The first write finds that time as the last ref_clk
  // edge before the held result falls, because the port closes within two fabric_clk cycles of
  // the hold and ref_clk edges are ten cycles apart.
  realtime hold_delay_ns = -1.0;

  task automatic start_pll_write(output realtime launch_ns);
    core_window = 1'b1;
    @(posedge ring_clk);
    launch_ns = $realtime;
  endtask

  task automatic restart_after_point();
    host_hold = 1'b1;
    wait_status(3'b100, "core reset after the PLL control write");
    core_down = 1'b1;
    drop_in_flight(1'b1);
    start_pll(MULT_DEFAULT);
    host_hold = 1'b0;
    res_hold = 1'b0;
    core_window = 1'b0;
  endtask

  task automatic find_hold_delay();
    realtime launch_ns;
    realtime fell_ns;
    realtime hold_ns;
    int cycles = 0;

    hold_result();
    start_pll_write(launch_ns);
    fork
      ring_write(TOP_HOP, REG_PLL_CONTROL, 16'h0001);
      begin
        // fall of the held result
        while (res_valid === 1'b1 && cycles < 400) begin
          @(posedge fabric_clk);
          cycles++;
        end
        #0.001;
        fell_ns = port_fell_ns[PORT_RES_VALID];
        hold_ns = ref_rise_ns <= fell_ns ? ref_rise_ns : ref_rise_ns - REF_PERIOD_NS;
      end
    join
    if (res_valid === 1'b1 || fell_ns < launch_ns) begin
      fail("the held result stays on the port after a PLL control write of 1");
      finish_run();
    end
    hold_delay_ns = hold_ns - launch_ns;
    note($sformatf("core hold set at the ref_clk edge %0.1f ns after the PLL control write left", hold_delay_ns));
    restart_after_point();
  endtask

  // The job is let go one and a half fabric_clk cycles ahead of the hold, so that at most one
  // beat is taken before it. With a longer lead the job FIFO could fill by the second edge
  // and drop job_ready whether or not the reset reached it.
  task automatic pll_control_point(int point_ps);
    realtime launch_ns;
    realtime hold_ns;
    realtime closed_ns;

    // result waiting, hold at the point
    move_ref_phase(point_ps);
    hold_result();
    void'(repeat_job(sweep_long));
    void'(repeat_job(sweep_long));
    start_pll_write(launch_ns);
    hold_ns = launch_ns + hold_delay_ns;
    fork
      ring_write(TOP_HOP, REG_PLL_CONTROL, 16'h0001);
      begin
        #(hold_ns - 1.5 - $realtime);
        start_sending(job_total);
        #(hold_ns - 0.001 - $realtime);
        if (!(job_valid && job_ready === 1'b1 && res_valid === 1'b1))
          fail($sformatf("PLL hold %0d ps after a fabric_clk edge: job_valid %b job_ready %b res_valid %b before it",
                         point_ps, job_valid, job_ready, res_valid));
        check_ports_close("PLL hold", point_ps, hold_ns, closed_ns);
      end
    join
    check_ports_stay_closed("PLL hold", point_ps, closed_ns);

    // PLL started again
    restart_after_point();
  endtask

  task automatic sweep_pll_control();
    int natural_ps;
    pick_sweep_jobs();
    measure_ref_phase(natural_ps);
    find_hold_delay();
    for (int point = 0; point < SWEEP_POINTS; point++)
      pll_control_point(SWEEP_PS[point]);
    move_ref_phase(natural_ps);
  endtask

  task automatic run_pll();
    logic [2:0] status;

    load_set("random2");
    start_sending(6);
    power_on();

    // power-on values
    ring_expect(TOP_HOP, REG_PLL_CONTROL, 16'h0001);
    ring_expect(TOP_HOP, REG_PLL_MULT, 16'(MULT_DEFAULT));
    ring_expect(TOP_HOP, REG_PLL_TRIM, 16'(TRIM_DEFAULT));
    ring_status(status);
    if (status != 3'b100)
      fail($sformatf("status %b at power-on, expected 100", status));

    // configuration in PLL reset
    ring_write(TOP_HOP, REG_PLL_MULT, 16'(MULT_DEFAULT));
    ring_write(TOP_HOP, REG_PLL_TRIM, 16'd6);
    ring_expect(TOP_HOP, REG_PLL_TRIM, 16'd6);
    if (headers_taken != 0)
      fail("job taken while the PLL holds the core in reset");

    // start withdrawn before lock
    ring_write(TOP_HOP, REG_PLL_CONTROL, 16'h0000);
    ring_write(TOP_HOP, REG_PLL_CONTROL, 16'h0001);
    wait_status(3'b100, "PLL held again");

    // lock lost at each reference cycle of the start
    host_hold = 1'b1;
    core_window = 1'b1;
    core_down = 1'b0;
    for (int delay = 0; delay < 32; delay++) begin
      ring_write(TOP_HOP, REG_PLL_CONTROL, 16'h0000);
      #(real'(delay) * REF_PERIOD_NS);
      pll_model_pkg::force_unlock = 1'b1;
      #(2.0 * REF_PERIOD_NS);
      pll_model_pkg::force_unlock = 1'b0;
      wait_status(3'b011, $sformatf("lock after a loss %0d cycles into the start", delay));
      ring_write(TOP_HOP, REG_PLL_CONTROL, 16'h0001);
      wait_status(3'b100, "PLL held again");
    end
    core_down = 1'b1;
    core_window = 1'b0;
    host_hold = 1'b0;
    if (headers_taken != 0)
      fail("job taken while the host held the job port");
    start_pll(MULT_DEFAULT);

    // configuration refused while running
    ring_refused(TOP_HOP, 1'b1, REG_PLL_MULT, 16'd9);
    ring_expect(TOP_HOP, REG_PLL_MULT, 16'(MULT_DEFAULT));
    ring_refused(TOP_HOP, 1'b1, REG_PLL_TRIM, 16'd3);
    ring_expect(TOP_HOP, REG_PLL_TRIM, 16'd6);

    // PLL reset, lock loss and reprogramming with jobs running. Jobs are released in batches
    // so that each step finds some still to send.
    wait_results(2);
    restart_pll(10, 9);
    start_sending(12);
    wait_results(results_taken + 2);
    lose_lock();
    start_sending(18);
    wait_results(results_taken + 2);
    restart_pll(MULT_DEFAULT, TRIM_DEFAULT);
    ring_refused(TOP_HOP, 1'b1, REG_PLL_TRIM, 16'd2);
    start_sending(job_total);

    wait_done();
    settle(2000.0);
    report_traffic();

    // core hold swept over the fabric_clk cycle
    sweep_pll_control();
    wait_done();
    settle(2000.0);
    report_traffic();
  endtask

  // MID-STREAM RESETS
  // Each strike sends four copies of a long_match job, one to each engine, and asserts the reset
  // 0.1 ns after the core clock edge that opens the trigger's cycle in engine 0, so that the
  // engine's synchronous reset acts at the edge that closes it. Jobs are tried in set order
  // until one reaches the trigger, and a run whose trigger never fires fails.
  real first_ready_ns = -1.0;
  bit ready_watch = 1'b0;
  bit ready_offered = 1'b0;

  // The first cycle in which job_ready is high after a reset, and whether a beat was offered in it
  always @(posedge fabric_clk) begin
    if (ready_watch && fabric_rst_n && core_rst_n && job_ready === 1'b1) begin
      ready_watch = 1'b0;
      first_ready_ns = $realtime;
      ready_offered = job_valid;
    end
  end

  task automatic watch_first_header();
    first_ready_ns = -1.0;
    ready_offered = 1'b0;
    ready_watch = 1'b1;
  endtask

  task automatic check_first_header(real since_ns);
    int first = -1;
    for (int j = 0; j < job_total; j++)
      if (job_state[j] != JOB_WAITING && job_accept_ns[j] >= since_ns
          && (first < 0 || job_accept_ns[j] < job_accept_ns[first]))
        first = j;
    if (first_ready_ns < 0.0 || !ready_offered)
      fail("no job offered in the first cycle with job_ready high after the reset");
    else if (first < 0 || job_accept_ns[first] != first_ready_ns)
      fail($sformatf("the job offered at %0.1f ns, the first cycle with job_ready high, was not taken then",
                     first_ready_ns));
    else
      note($sformatf("header of tag %h taken in the first cycle with job_ready high", job_tag[first]));
  endtask

  function automatic int jobs_unsent();
    return send_limit - send_next;
  endfunction

  task automatic queue_copies(int j, int count);
    for (int copy = 0; copy < count; copy++)
      void'(repeat_job(j));
    start_sending(job_total);
  endtask

  // Only copies are sent, so the set's own lines stay unsent. The search for a job starts at the
  // one that reached the last trigger.
  int strike_from = 0;
  int engine0_done = 0;                    // engine 0's finished jobs when the struck job was queued

  function automatic int finished_on(int engine);
    int count = 0;
    for (int j = 0; j < job_total; j++)
      if (job_state[j] == JOB_DONE && job_engine[j] == engine && !top_answers(j))
        count++;
    return count;
  endfunction

  task automatic send_copies_only();
    send_next = job_total;
    send_limit = job_total;
    strike_from = 0;
  endtask

  task automatic strike(int kind, bit ring_side, output int struck);
    bit seen = 1'b0;
    int tried = 0;
    struck = strike_from;
    while (!seen && tried < set_jobs) begin
      engine0_done = finished_on(0);
      queue_copies(struck, ENGINES);
      last_progress_ns = $realtime;
      while (!seen && jobs_missing() > 0) begin
        @(posedge probe_clock);
        #0.1;
        seen = trigger[kind] === 1'b1;
        if (stalled())
          stop_stalled($sformatf("waiting for the %0s", trigger_name(kind)));
      end
      if (!seen) begin
        struck = (struck + 1) % set_jobs;
        tried++;
      end
    end
    strike_from = struck;
    if (!seen) begin
      fail($sformatf("no job of the set reaches the %0s in engine 0", trigger_name(kind)));
      finish_run();
    end
    if (ring_side)
      ring_rst_n = 1'b0;
    else
      core_rst_n = 1'b0;
    trigger_resets[kind]++;
    note($sformatf("%0s asserted on the %0s, tag %h", ring_side ? "ring_rst_n" : "core_rst_n", trigger_name(kind),
                   job_tag[struck]));
  endtask

  task automatic strike_read(int kind, bit ring_side, int address, output logic [15:0] data, output bit error,
                             output bit timed_out);
    bit seen = 1'b0;
    fork
      ring.access(1, 1'b0, address, 16'h0000, data, error, timed_out);
      begin
        do begin
          @(posedge probe_clock);
          #0.1;
          seen = trigger[kind] === 1'b1;
        end while (!seen && ring.outstanding);
        if (seen) begin
          if (ring_side)
            ring_rst_n = 1'b0;
          else
            core_rst_n = 1'b0;
          trigger_resets[kind]++;
          note($sformatf("%0s asserted on the %0s", ring_side ? "ring_rst_n" : "core_rst_n", trigger_name(kind)));
        end
      end
    join
    if (!seen) begin
      fail($sformatf("the read of engine 0 address %02h ended before the %0s", address, trigger_name(kind)));
      finish_run();
    end
  endtask

  // The reset is held for two fabric cycles only. During a long one the stream keeps counting
  // its windows down, which would hide a stream that the reset fails to clear. The host starts
  // again with a header offered before job_ready rises, so it is taken in the first cycle in
  // which the cluster can accept. Jobs not yet offered at the reset go first.
  task automatic release_core(int j, output real release_ns);
    repeat (2) @(posedge fabric_clk);
    drop_in_flight(1'b1);
    queue_copies(j, ENGINES - jobs_unsent());
    @(posedge fabric_clk);
    #0.4;
    core_rst_n = 1'b1;
    release_ns = $realtime;
    watch_first_header();
    note("core_rst_n released");
  endtask

  task automatic finish_core_case(real release_ns);
    wait_done();
    check_first_header(release_ns);
    settle(1000.0);
    check_counters(release_ns);
  endtask

  task automatic core_reset_mid_stream(int kind);
    int struck;
    real release_ns;
    strike(kind, 1'b0, struck);
    release_core(struck, release_ns);
    finish_core_case(release_ns);
  endtask

  // A read in flight across a core reset is answered with an error. After the reset jobs done
  // reads 0, since the read falls long before the first job can end.
  task automatic core_reset_during_read(int kind);
    logic [15:0] data;
    bit error;
    bit timed_out;
    real release_ns;
    strike_read(kind, 1'b0, REG_STEPS, data, error, timed_out);
    if (timed_out)
      fail($sformatf("read across a core reset in a %0s got no reply", trigger_name(kind)));
    else if (!error)
      fail($sformatf("read across a core reset in a %0s answered %h without error", trigger_name(kind), data));
    release_core(strike_from, release_ns);
    wait_status(3'b011, "core out of reset");
    ring_expect(1, REG_JOBS_DONE, 16'h0000);
    finish_core_case(release_ns);
  endtask

  task automatic report_triggers();
    for (int k = 0; k < TRIGGERS; k++)
      note($sformatf("trigger %0s: held in %0d core cycles, %0d resets struck", trigger_name(k), trigger_cycles[k],
                     trigger_resets[k]));
  endtask

  // Both mid-stream reset runs start alike: the long_match set offered to every engine,
  // power on and the PLL locked.
  task automatic start_stream_resets();
    if (!PROBED) begin
      fail("this build has no stream probes (STREAM_PROBES)");
      finish_run();
    end
    load_set("long_match");
    send_copies_only();
    power_on();
    start_pll(MULT_DEFAULT);
  endtask

  task automatic run_stream_core_reset();
    start_stream_resets();
    core_reset_mid_stream(TRIGGER_LATER_WAIT);
    core_reset_mid_stream(TRIGGER_INJECT);
    core_reset_mid_stream(TRIGGER_TAIL_FETCH);
    core_reset_during_read(TRIGGER_READ_REQUEST);
    core_reset_during_read(TRIGGER_READ_ACKNOWLEDGE);
    report_traffic();
    report_triggers();
  endtask

  // The jobs after a core reset in a stream cycle are held back for `delay` fabric cycles
  // after job_ready rises, so that over the run the first launch after each kind of strike
  // moves through about eight core cycles, one at a time. The hold counts from job_ready because
  // the cluster takes no header for over a hundred cycles after the release. The first job is
  // then not taken in the first cycle with job_ready high, and only the later checks apply.
  task automatic core_reset_late_job(int kind, int delay);
    int struck;
    real release_ns;
    strike(kind, 1'b0, struck);
    host_hold = 1'b1;
    release_core(struck, release_ns);
    while (ready_watch)
      @(posedge fabric_clk);
    repeat (delay) @(posedge fabric_clk);
    host_hold = 1'b0;
    note($sformatf("jobs offered %0d fabric cycles after job_ready rose", delay));
    wait_done();
    settle(1000.0);
    check_counters(release_ns);
  endtask

  task automatic run_stream_core_late();
    start_stream_resets();
    foreach (STREAM_TRIGGERS[k])
      for (int delay = 0; delay < 8; delay++)
        core_reset_late_job(STREAM_TRIGGERS[k], delay);
    report_traffic();
    report_triggers();
  endtask

  // A ring reset leaves the jobs alone. The request that must be served first, with flit A at
  // the fourth ring edge after the release, reads jobs done of engine 0, which may count the
  // struck job if it ended meanwhile. A job is offered at the release as well.
  task automatic release_ring(int j, logic [15:0] low, logic [15:0] high);
    logic [15:0] data;
    #30.0;
    @(posedge ring_clk);
    #3.1;
    ring_rst_n = 1'b1;
    note("ring_rst_n released");
    queue_copies(j, 1);
    repeat (2) @(posedge ring_clk);
    ring_read(1, REG_JOBS_DONE, data);
    if (data < low || data > high)
      fail($sformatf("engine 0 jobs done reads %0d after the ring reset, expected %0d to %0d", data, low, high));
  endtask

  task automatic ring_reset_mid_stream(int kind);
    int struck;
    strike(kind, 1'b1, struck);
    release_ring(struck, 16'(engine0_done), 16'(engine0_done + 1));
    wait_done();
    settle(1000.0);
    check_counters(0.0);
  endtask

  // The read in flight is dropped without a reply. The next read of another register must not
  // complete from the dropped one.
  task automatic ring_reset_during_read(int kind);
    logic [15:0] done_before;
    logic [15:0] steps;
    logic [15:0] data;
    bit error;
    bit timed_out;
    ring_read(1, REG_JOBS_DONE, done_before);
    ring_read(1, REG_STEPS, steps);
    if (steps == done_before)
      fail("engine 0 steps equal its jobs done, so a stale read would not show");
    strike_read(kind, 1'b1, REG_STEPS, data, error, timed_out);
    if (!timed_out)
      fail($sformatf("read across a ring reset in a %0s was answered", trigger_name(kind)));
    release_ring(strike_from, done_before, done_before);
    wait_done();
    settle(1000.0);
    check_counters(0.0);
  endtask

  task automatic run_stream_ring_reset();
    start_stream_resets();
    ring_reset_mid_stream(TRIGGER_LATER_WAIT);
    ring_reset_mid_stream(TRIGGER_INJECT);
    ring_reset_mid_stream(TRIGGER_TAIL_FETCH);
    ring_reset_during_read(TRIGGER_READ_REQUEST);
    ring_reset_during_read(TRIGGER_READ_ACKNOWLEDGE);
    report_traffic();
    report_triggers();
  endtask

  // TEST SELECTION
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    ring.trace = trace;
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    $timeformat(-9, 1, " ns", 12);
    for (int engine = 0; engine < ENGINES; engine++)
      engine_results[engine] = 0;
    note($sformatf("test %s, seed %0d", test_name, seed));

    case (test_name)
      "directed": run_directed();
      "random": run_random();
      "backpressure": run_backpressure();
      "long_match": run_long_match();
      "review": run_review();
      "workload": run_workload();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "ring_reset": run_ring_reset();
      "ring": run_ring();
      "pll": run_pll();
      "stream_core_reset": run_stream_core_reset();
      "stream_ring_reset": run_stream_ring_reset();
      "stream_core_late": run_stream_core_late();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
