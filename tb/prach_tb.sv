module prach_tb;

  import prach_tb_pkg::*;

  // PORTS
  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        spec_valid;
  logic        spec_first;
  logic [2:0]  spec_beam;
  logic [1:0]  spec_occasion;
  logic [15:0] spec_i;
  logic [15:0] spec_q;
  logic        rpt_valid;
  logic [39:0] rpt_data;
  logic        rpt_ready;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;
  bit          checks_armed;   // set once the first reset has acted

  prach_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .spec_valid     (spec_valid),
    .spec_first     (spec_first),
    .spec_beam      (spec_beam),
    .spec_occasion  (spec_occasion),
    .spec_i         (spec_i),
    .spec_q         (spec_q),
    .rpt_valid      (rpt_valid),
    .rpt_data       (rpt_data),
    .rpt_ready      (rpt_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  prach_port_checks u_checks (
    .armed          (checks_armed),
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (rpt_ready),
    .rpt_data       (rpt_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // SETTINGS
  localparam int  CORE_RESET_CYCLES = 64;     // minimum rst_n length in clk cycles
  localparam int  RING_RESET_CYCLES = 4;      // minimum ring_rst_n length in ring_clk cycles
  localparam int  RESET_SETTLE      = 48;     // clk cycles until the chain reset has come back
  localparam int  QUIET_POLL        = 1100;
  localparam int  QUIET_CYCLES      = 4400;   // one job, the search and the longest parameter time
  localparam real RING_PERIOD_NS    = 4.0;

  string test_name;
  string case_list;
  string case_root;
  int    seed;
  int    gap_pct;
  real   clk_period_ns;
  real   ring_offset_ns;
  longint watchdog_cycles;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "detect";
    if (!$value$plusargs("cases=%s", case_list)) case_list = "";
    if (!$value$plusargs("case_root=%s", case_root)) case_root = "tests/cases/";
    if (case_root.len() > 0 && case_root[case_root.len() - 1] != "/") case_root = {case_root, "/"};
    if (!$value$plusargs("gaps=%d", gap_pct)) gap_pct = 0;
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) watchdog_cycles = 800000;
  end

  // CLOCKS
  // The halves are whole picoseconds that add up to the period.
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.941;
    high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #(clk_period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("ring_offset_ns=%f", ring_offset_ns)) ring_offset_ns = 1.37;
    ring_clk = 1'b0;
    #(ring_offset_ns);
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
    end
  end

  longint cycle;

  initial cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle == watchdog_cycles) begin
      $display("[%0t] FAIL %s: watchdog after %0d clk cycles", $time, test_name, cycle);
      $display("BENCH FAIL");
      $fatal(1, "watchdog");
    end
  end

  // RESULT
  int errors;

  initial errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("[%0t] FAIL %s: %s", $time, test_name, message);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s: %s", $time, test_name, message);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // CASE FILES
  localparam int FILE_WORDS = 131072;
  localparam logic [39:0] UNSET = '1;

  logic [39:0] file_words [0:FILE_WORDS-1];

  task automatic read_words(string path, output int count);
    foreach (file_words[i]) file_words[i] = UNSET;
    $readmemh(path, file_words);
    if (file_words[0] === UNSET) begin
      fail($sformatf("%s is missing or empty", path));
      count = 0;
    end else begin
      count = int'(file_words[0]);
    end
  endtask

  function automatic bit word_set(int index);
    return index < FILE_WORDS && file_words[index] !== UNSET;
  endfunction

  task automatic load_case(string name, output prach_case c);
    string dir;
    int    count;
    int    total;
    int    probe;
    c = new();
    c.name = name;
    dir = {case_root, name, "/"};

    read_words({dir, "regs.hex"}, count);
    for (int i = 1; i <= count; i++) begin
      if (!word_set(i)) fail($sformatf("%sregs.hex ends before word %0d", dir, i));
      c.regs.push_back(file_words[i][23:0]);
    end

    read_words({dir, "occ.hex"}, count);
    total = 0;
    for (int i = 1; i <= count; i++) begin
      if (!word_set(i)) fail($sformatf("%socc.hex ends before word %0d", dir, i));
      c.occ_start.push_back(total);
      c.occ_len.push_back(int'(file_words[i][31:0]));
      total += int'(file_words[i][31:0]);
    end

    foreach (file_words[i]) file_words[i] = UNSET;
    $readmemh({dir, "spec.hex"}, file_words);
    for (int i = 0; i < total; i++) begin
      if (!word_set(i)) begin
        fail($sformatf("%sspec.hex has %0d samples, occ.hex says %0d", dir, i, total));
        break;
      end
      c.samples.push_back(file_words[i]);
    end
    foreach (c.occ_start[k])
      if (c.occ_len[k] > 0 && !c.samples[c.occ_start[k]][39])
        fail($sformatf("%s occasion %0d does not begin with a first sample", name, k));

    read_words({dir, "reports.hex"}, count);
    for (int i = 1; i <= count; i++) begin
      if (!word_set(i)) fail($sformatf("%sreports.hex ends before word %0d", dir, i));
      c.reports.push_back(file_words[i]);
    end

    // regs2.hex exists only in cases that change the configuration
    probe = $fopen({dir, "regs2.hex"}, "r");
    if (probe != 0) begin
      $fclose(probe);
      read_words({dir, "regs2.hex"}, count);
      for (int i = 1; i <= count; i++) c.regs2.push_back(file_words[i][23:0]);
    end

    read_case_text(c, {dir, "case.txt"});
    if (c.regs2.size() != 0 && c.regs2_occ < 0)
      fail($sformatf("%scase.txt does not say when regs2.hex is written", dir));
    if (c.model_jobs < 0) fail($sformatf("%scase.txt gives no job count", dir));
    if (c.occ_gap.size() != c.occ_len.size())
      fail($sformatf("%scase.txt describes %0d occasions, occ.hex %0d", dir, c.occ_gap.size(), c.occ_len.size()));

    note($sformatf("case %s: %0d register writes, %0d occasions, %0d samples, %0d reports, %0d jobs",
                   name, c.regs.size(), c.occ_len.size(), total, c.reports.size(), c.model_jobs));
    if (c.regs.size() == 0 || c.occ_len.size() == 0) fail($sformatf("case %s is empty", name));
  endtask

  // The generator's description states the spacing of the occasions, when
  // regs2.hex is written, and the model's jobs and STATUS.
  task automatic read_case_text(prach_case c, string path);
    int    file;
    string line;
    int    tag;
    int    samples;
    int    gap;
    int    jobs;
    int    dropped;
    int    abandoned;
    int    occ;
    int    sample;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if ($sscanf(line, "Occasion tag %d: %d samples after at least %d idle cycles", tag, samples, gap) == 3) begin
        c.occ_gap.push_back(gap);
      end else if ($sscanf(line, "Occasion tag %d: %d samples.", tag, samples) == 2) begin
        c.occ_gap.push_back(0);
      end else if ($sscanf(line, "regs2.hex: occasion %d sample %d", occ, sample) == 2) begin
        c.regs2_occ = occ;
        c.regs2_sample = sample;
      end else if ($sscanf(line, "Model: occasion tag %d: %d jobs", tag, jobs) == 2) begin
        if (c.model_jobs < 0) c.model_jobs = 0;
        c.model_jobs += jobs;
      end else if ($sscanf(line, "Model: STATUS dropped %d, abandoned %d", dropped, abandoned) == 2) begin
        c.model_status = {1'b0, abandoned != 0, dropped != 0};
      end
    end
    $fclose(file);
  endtask

  prach_case cases[$];

  task automatic load_cases();
    string name;
    name = "";
    for (int i = 0; i <= case_list.len(); i++) begin
      if (i == case_list.len() || case_list[i] == ",") begin
        if (name.len() > 0) begin
          prach_case c;
          load_case(name, c);
          cases.push_back(c);
        end
        name = "";
      end else begin
        name = {name, string'(case_list[i])};
      end
    end
  endtask

  function automatic prach_case case_at(int index);
    if (index >= cases.size()) begin
      fail($sformatf("run needs at least %0d cases in +cases", index + 1));
      return null;
    end
    return cases[index];
  endfunction

  // REPORT MONITOR
  // rpt_ready modes: 0 always high, 1 random, 2 held low
  logic [39:0] rx_data[$];
  longint      rx_cycle[$];
  int          ready_mode;
  int          ready_pct;

  initial begin
    ready_mode = 0;
    ready_pct  = 30;
    rpt_ready  = 1'b0;
  end

  always @(posedge clk) begin
    if (rpt_valid && rpt_ready) begin
      rx_data.push_back(rpt_data);
      rx_cycle.push_back(cycle);
    end
    case (ready_mode)
      0:       rpt_ready <= 1'b1;
      1:       rpt_ready <= ($urandom_range(99) < ready_pct);
      default: rpt_ready <= 1'b0;
    endcase
  end

  task automatic check_reports(string what, int mark, ref logic [39:0] wanted[$]);
    int got_count = rx_data.size() - mark;
    int shown = 0;
    if (got_count != wanted.size())
      fail($sformatf("%s: %0d reports received, %0d expected", what, got_count, wanted.size()));
    for (int i = 0; i < got_count || i < wanted.size(); i++) begin
      logic [39:0] got = (i < got_count) ? rx_data[mark + i] : 'x;
      logic [39:0] want = (i < wanted.size()) ? wanted[i] : 'x;
      if (got !== want) begin
        if (shown < 6)
          fail($sformatf("%s: report %0d is %s, expected %s", what, i,
                         (i < got_count) ? hex40(got) : "missing",
                         (i < wanted.size()) ? hex40(want) : "none"));
        shown++;
      end
    end
    if (shown == 0) note($sformatf("%s: %0d reports as expected", what, got_count));
  endtask

  // SPECTRUM DRIVER
  // Inputs change a tenth of a nanosecond after the edge of their clock.
  localparam real DRIVE_NS = 0.1;

  task automatic clk_edge();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic spec_idle();
    spec_valid    = 1'b0;
    spec_first    = 1'($urandom);
    spec_beam     = 3'($urandom);
    spec_occasion = 2'($urandom);
    spec_i        = 16'($urandom);
    spec_q        = 16'($urandom);
  endtask

  task automatic spec_sample(logic [39:0] word, logic [1:0] tag_xor);
    spec_valid    = 1'b1;
    spec_first    = word[39];
    spec_beam     = word[38:36];
    spec_occasion = word[35:34] ^ tag_xor;
    spec_i        = word[31:16];
    spec_q        = word[15:0];
  endtask

  // Sends one occasion of a case. short_beam keeps only short_len samples
  // of that beam; gaps put random idle cycles between samples. With
  // +long=B beam B gets 20 samples beyond its 839th, and with +stray every
  // block carries samples of another beam and of another tag without
  // spec_first. Both must be discarded.
  int long_beam;
  bit stray;

  initial begin
    if (!$value$plusargs("long=%d", long_beam)) long_beam = -1;
    stray = $test$plusargs("stray");
  end

  task automatic send_occasion(prach_case c, int occ, logic [1:0] tag_xor,
                               int gaps = 0, int short_beam = -1, int short_len = 0);
    int start = c.occ_start[occ];
    int beam = -1;
    int beam_samples = 0;
    spec_sent = 0;
    for (int k = 0; k < c.occ_len[occ]; k++) begin
      logic [39:0] word = c.samples[start + k];
      if (word[39]) begin
        beam = int'(word[38:36]);
        beam_samples = 0;
      end
      beam_samples++;
      if (beam == short_beam && beam_samples > short_len) continue;
      while (gaps > 0 && $urandom_range(99) < gaps) begin
        clk_edge();
        spec_idle();
      end
      if (stray && beam_samples == 300) begin
        clk_edge();
        spec_sample({1'b0, 3'(beam + 1), word[35:32], 32'($urandom)}, tag_xor);
        clk_edge();
        spec_sample({1'b0, word[38:36], word[35:34] + 2'd1, 2'b00, 32'($urandom)}, tag_xor);
      end
      clk_edge();
      spec_sample(word, tag_xor);
      spec_sent++;
      if (beam == long_beam && beam_samples == SEQ_LEN) begin
        repeat (20) begin
          clk_edge();
          spec_sample({1'b0, word[38:32], 32'($urandom)}, tag_xor);
        end
      end
    end
    clk_edge();
    spec_idle();
  endtask

  // RING MASTER
  ring_frame_t ring_tx_q[$];
  ring_txn_t   ring_pending[$];
  int          ring_next_id;
  bit          ring_done[int];
  bit          ring_got[int];
  logic [15:0] ring_rdata[int];
  int          ring_settle;         // ring_clk cycles since the last reset ended
  int          ring_phase_count[4]; // frames started in each quarter of the clk period
  longint      ring_start_cycle[int];
  bit          ring_refused[int];
  longint      ring_done_cycle[int];
  localparam int RING_SETTLE = 12;

  bit ring_noise;
  bit ring_busy;
  bit ring_trace;

  initial begin
    ring_noise   = 1'b0;
    ring_busy    = 1'b0;
    ring_trace   = $test$plusargs("ring_trace");
    checks_armed = 1'b0;
    ring_next_id = 1;
    ring_settle  = 0;
    foreach (ring_phase_count[i]) ring_phase_count[i] = 0;
  end

  // Both synchronizers and the cross reset of the FIFOs must have released.
  always @(posedge ring_clk) begin
    if (!ring_rst_n || !rst_n) ring_settle <= 0;
    else if (ring_settle < 1000) ring_settle <= ring_settle + 1;
  end

  function automatic bit ring_in_reset();
    return !ring_rst_n || !rst_n;
  endfunction

  // A byte is taken from the fifth ring_clk edge after the later reset
  // rises, so a frame with any byte before that is never served.
  localparam int RING_ACCEPT_EDGE = 5;

  initial begin : ring_driver
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    forever begin
      @(posedge ring_clk);
      #(2.0 * DRIVE_NS);
      if (ring_noise) begin
        ring_in_valid = 1'($urandom);
        ring_in_data  = 8'($urandom);
      end else if (ring_in_valid) begin
        ring_in_valid = 1'b0;
      end else if (ring_tx_q.size() != 0) begin
        ring_frame_t frame;
        bit          refused;
        real         phase;
        frame = ring_tx_q.pop_front();
        ring_busy = 1'b1;
        refused = 1'b0;
        phase = $realtime - clk_period_ns * $floor($realtime / clk_period_ns);
        ring_phase_count[int'($floor(4.0 * phase / clk_period_ns)) % 4]++;
        ring_start_cycle[frame.id] = cycle;
        foreach (ring_pending[i]) if (ring_pending[i].id == frame.id) ring_pending[i].started = 1'b1;
        for (int i = 0; i <= frame.len; i++) begin
          // byte i-1 is taken at this edge
          if (i > 0) begin
            @(posedge ring_clk);
            if (ring_in_reset() || ring_settle < RING_ACCEPT_EDGE - 1) refused = 1'b1;
            if (ring_trace)
              note($sformatf("ring byte %0d of frame %0d taken at edge %0d after reset%s", i - 1, frame.id,
                             ring_in_reset() ? 0 : ring_settle + 1, refused ? ", refused" : ""));
            #(2.0 * DRIVE_NS);
          end
          if (i < frame.len) begin
            ring_in_valid = 1'b1;
            ring_in_data  = frame.bytes[8*i +: 8];
          end else begin
            ring_in_valid = 1'b0;
            ring_in_data  = 8'($urandom);
          end
        end
        if (refused) begin
          foreach (ring_pending[i]) if (ring_pending[i].id == frame.id) ring_pending[i].dead = 1'b1;
        end
        ring_refused[frame.id] = refused;
        ring_busy = 1'b0;
      end
    end
  end

  function automatic bit ring_matches(ring_txn_t txn, logic [31:0] got);
    logic [7:0]  byte0 = txn.sent[31:24];
    logic [15:0] data = got[15:0];
    if (txn.served) byte0[6] = 1'b1;
    if (got[31:24] !== byte0 || got[23:16] !== txn.sent[23:16]) return 1'b0;
    if (!txn.served || txn.sent[31]) return data === txn.sent[15:0];
    if (txn.check_data) return data === txn.expect_data;
    return 1'b1;
  endfunction

  function automatic void ring_received(logic [31:0] got);
    int hit = -1;
    foreach (ring_pending[i]) begin
      if (ring_matches(ring_pending[i], got)) begin
        if (hit < 0 || ring_pending[hit].dead) hit = i;
        if (!ring_pending[i].dead) break;
      end
    end
    if (hit < 0) begin
      string pending_text = "";
      foreach (ring_pending[i])
        if (i < 4) pending_text = {pending_text, $sformatf(" %08h", ring_pending[i].sent)};
      fail($sformatf("unexpected ring frame %08h (pending:%s)", got, pending_text));
      return;
    end
    for (int i = 0; i < hit; i++) begin
      if (!ring_pending[i].maybe && !ring_pending[i].dead)
        fail($sformatf("ring frame %08h lost, a later one returned", ring_pending[i].sent));
      ring_done[ring_pending[i].id] = 1'b1;
    end
    if (ring_pending[hit].dead)
      fail($sformatf("ring frame %08h returned, but it was sent in reset or caught by rst_n",
                     ring_pending[hit].sent));
    ring_got[ring_pending[hit].id]   = 1'b1;
    ring_done_cycle[ring_pending[hit].id] = cycle;
    ring_done[ring_pending[hit].id]  = 1'b1;
    ring_rdata[ring_pending[hit].id] = got[15:0];
    for (int i = 0; i <= hit; i++) void'(ring_pending.pop_front());
  endfunction

  // ring output: collect frames, hand complete ones to the matcher
  logic [7:0] ring_rx_bytes[$];

  always @(posedge ring_clk) begin
    if (ring_in_reset() || !checks_armed) begin
      ring_rx_bytes.delete();
    end else if (ring_out_valid) begin
      ring_rx_bytes.push_back(ring_out_data);
    end else if (ring_rx_bytes.size() != 0) begin
      if (ring_rx_bytes.size() == 4)
        ring_received({ring_rx_bytes[0], ring_rx_bytes[1], ring_rx_bytes[2], ring_rx_bytes[3]});
      ring_rx_bytes.delete();
    end
  end

  // Queues one frame. A frame of other than four bytes expects no answer.
  function automatic int ring_post(logic [3:0] node, bit write, logic [7:0] addr, logic [15:0] data,
                                   bit check_data = 0, logic [15:0] expect_data = '0,
                                   int len = 4, bit served_in = 0);
    ring_frame_t frame;
    ring_txn_t   txn;
    logic [7:0]  byte0 = {write, served_in, 2'b00, node};
    frame.bytes = '0;
    frame.bytes[7:0]   = byte0;
    frame.bytes[15:8]  = addr;
    frame.bytes[23:16] = data[15:8];
    frame.bytes[31:24] = data[7:0];
    for (int i = 4; i < 8; i++) frame.bytes[8*i +: 8] = 8'($urandom);
    frame.len = len;
    frame.id  = 0;
    if (len >= 4) begin
      frame.id = ring_next_id++;
      txn.id          = frame.id;
      txn.sent        = {byte0, addr, data};
      txn.served      = !served_in && node <= 4'(TOP_NODE);
      txn.started     = 1'b0;
      txn.maybe       = 1'b0;
      txn.dead        = 1'b0;
      txn.check_data  = check_data;
      txn.expect_data = expect_data;
      ring_pending.push_back(txn);
      ring_done[frame.id] = 1'b0;
      ring_got[frame.id]  = 1'b0;
    end
    ring_tx_q.push_back(frame);
    return frame.id;
  endfunction

  task automatic ring_wait(int id, int limit = 3000);
    longint start = cycle;
    while (!ring_done[id]) begin
      bit gone = 1'b1;
      foreach (ring_pending[i]) if (ring_pending[i].id == id && !ring_pending[i].maybe && !ring_pending[i].dead) gone = 1'b0;
      if (gone && !ring_tx_q_has(id)) begin
        // a reset took it, wait briefly for a late answer
        repeat (300) begin
          @(posedge clk);
          if (ring_done[id]) break;
        end
        break;
      end
      @(posedge clk);
      if (cycle - start > limit + 30 * ring_tx_q.size()) begin
        fail($sformatf("ring frame %0d got no answer in %0d cycles", id, limit));
        foreach (ring_pending[i]) if (ring_pending[i].id == id) ring_pending[i].maybe = 1'b1;
        ring_done[id] = 1'b1;
      end
    end
  endtask

  task automatic ring_wait_all(int limit = 6000);
    longint start = cycle;
    forever begin
      bit open_txn = 1'b0;
      foreach (ring_pending[i]) if (!ring_pending[i].maybe && !ring_pending[i].dead) open_txn = 1'b1;
      if (!open_txn && ring_tx_q.size() == 0) break;
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d ring frames got no answer", ring_pending.size()));
        foreach (ring_pending[i]) ring_pending[i].maybe = 1'b1;
        ring_tx_q.delete();
        break;
      end
    end
  endtask

  task automatic ring_write(logic [3:0] node, logic [7:0] addr, logic [15:0] data);
    int id = ring_post(node, 1'b1, addr, data);
    ring_wait(id);
    if (!ring_got[id]) fail($sformatf("write of node %0d address %02h was lost", node, addr));
  endtask

  // A read carries ones and zeros in both data bytes, so a node that
  // forwards either byte instead of replacing it is seen.
  localparam logic [15:0] READ_FILL = 16'hA55A;

  task automatic ring_read(logic [3:0] node, logic [7:0] addr, output logic [15:0] data);
    int id = ring_post(node, 1'b0, addr, READ_FILL);
    ring_wait(id);
    data = ring_got[id] ? ring_rdata[id] : 16'hxxxx;
  endtask

  task automatic ring_expect(logic [3:0] node, logic [7:0] addr, logic [15:0] expect_data, string what);
    logic [15:0] data;
    ring_read(node, addr, data);
    if (data !== expect_data)
      fail($sformatf("%s: node %0d address %02h reads %04h, expected %04h", what, node, addr, data, expect_data));
  endtask

  function automatic bit ring_tx_q_has(int id);
    foreach (ring_tx_q[i]) if (ring_tx_q[i].id == id) return 1'b1;
    return 1'b0;
  endfunction

  // Frames on their way when rst_n falls are lost; when ring_rst_n falls
  // they may be lost or served.
  function automatic void ring_reset_seen(bit core);
    foreach (ring_pending[i]) begin
      if (ring_pending[i].started) begin
        if (core) ring_pending[i].dead = 1'b1;
        else      ring_pending[i].maybe = 1'b1;
      end
    end
  endfunction

  // RESETS
  // Each is asserted a tenth of a period after an edge of its own clock and
  // spans exactly the given number of edges. The event fires one edge before
  // the release, so a driver that starts on the next edge is taken in the
  // first cycle after the reset ends.
  event core_last_edge;
  event ring_last_edge;
  real  core_release_ns;
  real  ring_release_ns;

  task automatic core_reset(int cycles = CORE_RESET_CYCLES, bit align = 1'b1);
    if (align) begin
      @(posedge clk);
      #(clk_period_ns / 10.0);
    end
    rst_n = 1'b0;
    core_release_ns = $realtime + clk_period_ns * cycles;
    ring_reset_seen(1'b1);
    repeat (cycles - 1) @(posedge clk);
    -> core_last_edge;
    @(posedge clk);
    #(clk_period_ns / 10.0);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int cycles = RING_RESET_CYCLES, bit align = 1'b1);
    if (align) begin
      @(posedge ring_clk);
      #(RING_PERIOD_NS / 10.0);
    end
    ring_rst_n = 1'b0;
    ring_release_ns = $realtime + RING_PERIOD_NS * cycles;
    ring_reset_seen(1'b0);
    repeat (cycles - 1) @(posedge ring_clk);
    -> ring_last_edge;
    @(posedge ring_clk);
    #(RING_PERIOD_NS / 10.0);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_reset();
    fork
      core_reset();
      ring_reset();
    join
  endtask

  task automatic settle_after_reset();
    wait_cycles(RESET_SETTLE);
    wait (ring_settle >= RING_SETTLE);
  endtask

  // DUT STATE THROUGH THE RING
  task automatic read_jobs(output int jobs);
    logic [15:0] data;
    ring_read(4'd0, TILE_JOBS, data);
    jobs = int'(data[7:0]);
  endtask

  // Waits until no job has started for QUIET_CYCLES and no report has left
  // for as long, so the last job's search is over.
  task automatic wait_quiet(int extra = 0);
    int     jobs;
    int     previous;
    longint last_change;
    read_jobs(previous);
    last_change = cycle;
    forever begin
      wait_cycles(QUIET_POLL);
      read_jobs(jobs);
      if (jobs != previous) begin
        previous = jobs;
        last_change = cycle;
      end
      if (rx_cycle.size() != 0 && rx_cycle[rx_cycle.size() - 1] > last_change)
        last_change = rx_cycle[rx_cycle.size() - 1];
      if (cycle - last_change >= QUIET_CYCLES + extra) break;
    end
  endtask

  task automatic check_status(logic [2:0] expect_bits, string what, logic [2:0] may_set = 3'b000);
    logic [15:0] data;
    ring_read(4'(TOP_NODE), REG_STATUS, data);
    if ((data & ~{13'd0, may_set}) !== {13'd0, expect_bits & ~may_set})
      fail($sformatf("%s: STATUS %04h, expected %04h", what, data, expect_bits));
  endtask

  task automatic clear_status();
    ring_write(4'(TOP_NODE), REG_STATUS, 16'h0007);
    ring_write(4'(TOP_NODE), REG_DROPS, 16'h0000);
  endtask

  // Every tile keeps its own ID, never sees a misaligned sum and has
  // started as many jobs as tile 0.
  task automatic check_tiles(string what, int expect_jobs = -1);
    logic [15:0] data;
    int          jobs0;
    read_jobs(jobs0);
    if (expect_jobs >= 0 && jobs0 != (expect_jobs & 8'hFF))
      fail($sformatf("%s: tile 0 started %0d jobs, expected %0d", what, jobs0, expect_jobs & 8'hFF));
    for (int k = 0; k < TILES; k++) begin
      ring_expect(4'(k), TILE_ID, 16'(k), what);
      ring_expect(4'(k), TILE_STATUS, 16'h0000, what);
      ring_expect(4'(k), TILE_JOBS, 16'(jobs0), what);
    end
  endtask

  // CASE RUNNER
  int spec_sent;   // samples sent of the occasion now streaming

  task automatic write_list(logic [23:0] writes[$]);
    foreach (writes[i]) void'(ring_post(4'(TOP_NODE), 1'b1, writes[i][23:16], writes[i][15:0]));
    ring_wait_all();
  endtask

  task automatic write_config(prach_case c);
    write_list(c.regs);
  endtask

  // Writes the case's registers and sends its occasions with the spacing
  // and the later writes its description gives, then compares every
  // report, the jobs started and STATUS with the model.
  task automatic run_case(prach_case c, logic [1:0] tag_xor = 2'b00, int gaps = 0,
                          bit configure = 1, string what = "", logic [2:0] may_set = 3'b000,
                          int later_xor = -1);
    logic [39:0] wanted[$];
    logic [23:0] later_writes[$];
    logic [1:0]  occ_xor[$];
    int          later_sample;
    int          mark;
    int          jobs_before;
    int          jobs_after;
    if (c == null) return;
    if (what == "") what = c.name;
    foreach (c.occ_len[k]) occ_xor.push_back((k > 0 && later_xor >= 0) ? 2'(later_xor) : tag_xor);
    if (configure) write_config(c);
    clear_status();
    read_jobs(jobs_before);
    mark = rx_data.size();
    foreach (c.occ_len[k]) begin
      if (k > 0) wait_cycles(c.occ_gap[k]);
      if (c.regs2.size() != 0 && c.regs2_occ == k && c.regs2_sample == 0) write_list(c.regs2);
      if (c.regs2.size() != 0 && c.regs2_occ == k && c.regs2_sample > 0) begin
        later_sample = c.regs2_sample;
        later_writes = c.regs2;
        fork
          send_occasion(c, k, occ_xor[k], gaps);
          begin
            wait (spec_sent >= later_sample);
            write_list(later_writes);
          end
        join
      end else begin
        send_occasion(c, k, occ_xor[k], gaps);
      end
    end
    wait_quiet();
    if (later_xor < 0) begin
      c.expected(tag_xor, wanted);
    end else begin
      foreach (c.occ_len[k]) c.expected_of(c.occ_tag(k), c.occ_tag(k) ^ occ_xor[k], wanted);
    end
    check_reports(what, mark, wanted);
    read_jobs(jobs_after);
    if (((jobs_after - jobs_before) & 8'hFF) != (c.model_jobs & 8'hFF))
      fail($sformatf("%s: %0d jobs started, the model has %0d", what, (jobs_after - jobs_before) & 8'hFF,
                     c.model_jobs));
    check_status(c.model_status, what, may_set);
  endtask

  task automatic power_on();
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    spec_idle();
    wait_cycles(100);
    @(posedge clk);
    #(clk_period_ns / 10.0);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    checks_armed = 1'b1;
    settle_after_reset();
    ring_expect(4'(TOP_NODE), REG_INFO, 16'(TILES), "after power-on");
    check_status(3'b000, "after power-on");
    check_tiles("after power-on", 0);
  endtask

  // TESTS
  // Runs 1 to 4: every case as its description gives it, reports word for
  // word. With +same_buffer a two-occasion case runs again with both
  // occasions on buffer 1, which the first pass left written in every
  // tile, so a tile whose beam is masked holds the earlier spectrum.
  task automatic test_detect();
    if (cases.size() == 0) fail("no case given");
    foreach (cases[i]) begin
      if (cases[i].regs2.size() == 0 && cases[i].occ_len.size() == 1 && cases[i].jobs() != cases[i].model_jobs)
        fail($sformatf("%s: the bench counts %0d jobs, the model %0d", cases[i].name, cases[i].jobs(),
                       cases[i].model_jobs));
      run_case(cases[i], 2'b00, gap_pct);
      if ($test$plusargs("same_buffer") && cases[i].occ_len.size() == 2)
        run_case(cases[i], cases[i].occ_tag(0) ^ 2'd1, 0, 1, {cases[i].name, " on one buffer"}, 3'b000,
                 cases[i].occ_tag(1) ^ 2'd3);
    end
    check_tiles("end of run");
  endtask

  // Run 9: each preamble sent gives exactly one report, counted from what
  // was sent (+sentN=v:delay,...) and not from the model's reports. A peak
  // at zero delay stays in its own main window. With one preamble for each
  // occasion, each occasion gives its own report.
  task automatic test_adjacent();
    if (cases.size() == 0) fail("no case given");
    foreach (cases[i]) begin
      string       list;
      int          sent_v[$];
      int          sent_delay[$];
      int          mark;
      int          value;
      int          field;
      int          number;
      if (!$value$plusargs($sformatf("sent%0d=%%s", i), list)) begin
        fail($sformatf("no +sent%0d list for case %s", i, cases[i].name));
        continue;
      end
      number = 0;
      field = 0;
      for (int k = 0; k <= list.len(); k++) begin
        if (k == list.len() || list[k] == "," || list[k] == ":") begin
          if (field == 0) sent_v.push_back(number);
          else            sent_delay.push_back(number);
          field = (k < list.len() && list[k] == ":") ? 1 : 0;
          number = 0;
        end else begin
          number = number * 10 + int'(list[k] - "0");
        end
      end
      mark = rx_data.size();
      run_case(cases[i]);
      if (rx_data.size() - mark != sent_v.size())
        fail($sformatf("%s: %0d reports for %0d preambles sent", cases[i].name, rx_data.size() - mark, sent_v.size()));
      for (int k = 0; k < sent_v.size() && mark + k < rx_data.size(); k++) begin
        logic [39:0] word = rx_data[mark + k];
        int          bin_delay = (sent_delay[k] * 1024 + 419) / 839;
        if (int'(word[37:32]) != sent_v[k])
          fail($sformatf("%s: report %s, preamble %0d was sent", cases[i].name, hex40(word), sent_v[k]));
        if (sent_v.size() == cases[i].occ_len.size() && word[39:38] != cases[i].occ_tag(k))
          fail($sformatf("%s: report %s, one report was due from occasion %0d", cases[i].name, hex40(word),
                         cases[i].occ_tag(k)));
        if (word[21:19] != 3'd0)
          fail($sformatf("%s: report %s not in the main window", cases[i].name, hex40(word)));
        if (int'(word[31:22]) < bin_delay - 1 || int'(word[31:22]) > bin_delay + 1)
          fail($sformatf("%s: report %s, sent at a delay of %0d positions (%0d bin_delay)", cases[i].name,
                         hex40(word), sent_delay[k], bin_delay));
      end
    end
    check_tiles("end of run");
  endtask

  // Run 10: back-to-back roots of one occasion with every beam. Reports of
  // one root leave together, so a gap of more than 1,200 cycles starts the
  // next root. The first report of a root can be any of its preambles, and
  // the search takes a cycle for each one before it, so root_cycles is the
  // mean spacing over the occasion, which that offset barely moves.
  task automatic test_workload();
    prach_case   c = case_at(0);
    logic [39:0] wanted[$];
    longint      root_start[$];
    longint      first_sample;
    longint      widest;
    longint      span;
    int          mark;
    if (c == null) return;
    write_config(c);
    mark = rx_data.size();
    first_sample = cycle;
    send_occasion(c, 0, 2'b00);
    wait_quiet();
    c.expected(2'b00, wanted);
    check_reports("workload", mark, wanted);
    for (int i = mark; i < rx_data.size(); i++)
      if (i == mark || rx_cycle[i] - rx_cycle[i - 1] > 1200) root_start.push_back(rx_cycle[i]);
    if (root_start.size() < 2 || root_start.size() != c.model_jobs) begin
      fail($sformatf("workload: reports of %0d roots for %0d jobs, root_cycles needs a report from every root",
                     root_start.size(), c.model_jobs));
    end else begin
      widest = 0;
      for (int i = 1; i < root_start.size(); i++)
        if (root_start[i] - root_start[i - 1] > widest) widest = root_start[i] - root_start[i - 1];
      span = root_start[root_start.size() - 1] - root_start[0];
      $display("FIGURE root_cycles %0d", (span + (root_start.size() - 1) / 2) / (root_start.size() - 1));
      $display("FIGURE cycles %0d", rx_cycle[rx_data.size() - 1] - first_sample);
      note($sformatf("reports of %0d roots over %0d cycles, widest gap %0d", root_start.size(), span, widest));
    end
    check_status(c.model_status, "workload");
    check_tiles("end of run", c.model_jobs);
  endtask

  // Run 5: register map, malformed frames, phases of the two clocks and
  // configuration written while occasions and jobs run
  task automatic test_ring();
    logic [7:0]  unknown_top[10] = '{8'h06, 8'h07, 8'h0B, 8'h0C, 8'h10, 8'h20, 8'h3F, 8'h80, 8'hC0, 8'hFF};
    logic [7:0]  unknown_tile[4] = '{8'h03, 8'h04, 8'h40, 8'hFF};
    logic [7:0]  staging_addr[$];
    logic [15:0] staging_value[$];
    logic [15:0] staging_mask[$];
    int          ids[$];
    int          id;
    logic [15:0] data;

    // STAGING REGISTERS: RESET VALUE, TWO PATTERNS, ALL ONES
    staging_addr.push_back(REG_SET);       staging_mask.push_back(16'h00F3);
    staging_addr.push_back(REG_PREAMBLES); staging_mask.push_back(16'h007F);
    staging_addr.push_back(REG_BEAMS);     staging_mask.push_back(16'h00FF);
    staging_addr.push_back(REG_THRESHOLD); staging_mask.push_back(16'hFFFF);
    staging_addr.push_back(REG_ROOTS);     staging_mask.push_back(16'h007F);
    for (int i = 0; i < 64; i++) begin
      staging_addr.push_back(REG_ROOT_BASE + 8'(i));
      staging_mask.push_back(16'h03FF);
    end
    for (int pattern = 0; pattern < 4; pattern++) begin
      staging_value.delete();
      foreach (staging_addr[i]) begin
        case (pattern)
          0: staging_value.push_back(16'h0000);
          1: staging_value.push_back(16'($urandom));
          2: staging_value.push_back(16'($urandom));
          default: staging_value.push_back(16'hFFFF);
        endcase
      end
      if (pattern > 0)
        foreach (staging_addr[i]) void'(ring_post(4'(TOP_NODE), 1'b1, staging_addr[i], staging_value[i]));
      ids.delete();
      foreach (staging_addr[i]) ids.push_back(ring_post(4'(TOP_NODE), 1'b0, staging_addr[i], 16'h0000));
      ring_wait_all();
      foreach (ids[i])
        if (!ring_got[ids[i]] || ring_rdata[ids[i]] !== (staging_value[i] & staging_mask[i]))
          fail($sformatf("address %02h reads %04h after writing %04h, expected %04h", staging_addr[i],
                         ring_got[ids[i]] ? ring_rdata[ids[i]] : 16'hxxxx, staging_value[i],
                         staging_value[i] & staging_mask[i]));
    end

    // OTHER TOP REGISTERS
    ring_expect(4'(TOP_NODE), REG_INFO, 16'(TILES), "INFO");
    ring_write(4'(TOP_NODE), REG_INFO, 16'h00F5);
    ring_expect(4'(TOP_NODE), REG_INFO, 16'(TILES), "INFO after a write");
    ring_write(4'(TOP_NODE), REG_COMMIT, 16'h0000);
    ring_expect(4'(TOP_NODE), REG_COMMIT, 16'h0000, "COMMIT");
    ring_write(4'(TOP_NODE), REG_STATUS, 16'hFFFF);
    ring_expect(4'(TOP_NODE), REG_STATUS, 16'h0000, "STATUS after writing ones");
    ring_write(4'(TOP_NODE), REG_DROPS, 16'h00FF);
    ring_expect(4'(TOP_NODE), REG_DROPS, 16'h0000, "DROPS after a write");

    // UNKNOWN ADDRESSES READ 0 AND CHANGE NOTHING
    foreach (unknown_top[i]) ring_write(4'(TOP_NODE), unknown_top[i], 16'hA5A5);
    foreach (unknown_top[i]) ring_expect(4'(TOP_NODE), unknown_top[i], 16'h0000, "unknown top address");
    for (int i = 0; i < 5; i++) ring_expect(4'(TOP_NODE), staging_addr[i], staging_mask[i], "after writes to unknown addresses");
    for (int k = 0; k < TILES; k++) begin
      ring_write(4'(k), TILE_ID, 16'h0005);
      ring_write(4'(k), TILE_JOBS, 16'h0033);
      ring_write(4'(k), TILE_STATUS, 16'h0001);
      foreach (unknown_tile[i]) ring_write(4'(k), unknown_tile[i], 16'h5A5A);
      foreach (unknown_tile[i]) ring_expect(4'(k), unknown_tile[i], 16'h0000, "unknown tile address");
    end
    check_tiles("after writes to read-only tile registers", 0);

    // FRAMES NO NODE SERVES RETURN UNCHANGED
    ring_write(4'd9, 8'h03, 16'h1357);
    ring_write(4'd15, 8'h00, 16'h2468);
    ring_read(4'd12, 8'h01, data);
    id = ring_post(4'(TOP_NODE), 1'b1, REG_THRESHOLD, 16'h7777, 0, '0, 4, 1'b1);
    ring_wait(id);
    id = ring_post(4'd0, 1'b0, TILE_ID, 16'h4321, 0, '0, 4, 1'b1);
    ring_wait(id);
    ring_expect(4'(TOP_NODE), REG_THRESHOLD, 16'hFFFF, "after a frame already served");

    // SHORT RUNS ARE DISCARDED, LONG ONES CUT TO FOUR BYTES
    void'(ring_post(4'(TOP_NODE), 1'b1, REG_THRESHOLD, 16'h1111, 0, '0, 1));
    void'(ring_post(4'(TOP_NODE), 1'b1, REG_THRESHOLD, 16'h2222, 0, '0, 2));
    void'(ring_post(4'(TOP_NODE), 1'b1, REG_THRESHOLD, 16'h3333, 0, '0, 3));
    ring_expect(4'(TOP_NODE), REG_THRESHOLD, 16'hFFFF, "after short runs");
    id = ring_post(4'(TOP_NODE), 1'b1, REG_THRESHOLD, 16'h6666, 0, '0, 6);
    ring_wait(id);
    ring_expect(4'(TOP_NODE), REG_THRESHOLD, 16'h6666, "after a six-byte run");
    id = ring_post(4'(TOP_NODE), 1'b1, REG_BEAMS, 16'h0081, 0, '0, 8);
    ring_wait(id);
    ring_expect(4'(TOP_NODE), REG_BEAMS, 16'h0081, "after an eight-byte run");
    ring_expect(4'(TOP_NODE), REG_THRESHOLD, 16'h6666, "after an eight-byte run");

    // TWO WRITES TO ONE REGISTER, THEN A BURST OF READS AT EVERY PHASE
    void'(ring_post(4'(TOP_NODE), 1'b1, REG_THRESHOLD, 16'h0101, 0, '0, 4));
    void'(ring_post(4'(TOP_NODE), 1'b1, REG_THRESHOLD, 16'h0202, 0, '0, 4));
    ring_expect(4'(TOP_NODE), REG_THRESHOLD, 16'h0202, "after two writes");
    ids.delete();
    for (int i = 0; i < 48; i++) ids.push_back(ring_post(4'(i % 9), 1'b0, (i % 9 == 8) ? REG_INFO : TILE_ID, READ_FILL));
    ring_wait_all();
    foreach (ids[i]) begin
      logic [15:0] wanted_data = (i % 9 == 8) ? 16'(TILES) : 16'(i % 9);
      if (!ring_got[ids[i]] || ring_rdata[ids[i]] !== wanted_data)
        fail($sformatf("burst read %0d gave %04h, expected %04h", i, ring_rdata[ids[i]], wanted_data));
    end
    begin
      int quarters = 0;
      foreach (ring_phase_count[i]) if (ring_phase_count[i] > 0) quarters++;
      if (quarters < 4) fail($sformatf("ring frames started in only %0d quarters of the clk period", quarters));
    end

    ring_config_during_occasions(case_at(0));
    check_tiles("end of run");
  endtask

  // A set with another threshold and N_CS, committed while an occasion
  // streams and again while a job runs, must reach neither.
  task automatic commit_other_set(prach_case c);
    logic [15:0] set_word = c.reg_value(REG_SET, 16'h0);
    ring_write(4'(TOP_NODE), REG_THRESHOLD, 16'h0001);
    ring_write(4'(TOP_NODE), REG_SET, set_word ^ 16'h0030);
    ring_write(4'(TOP_NODE), REG_COMMIT, 16'h0000);
  endtask

  // The case's second occasion follows the first at once, so it overlaps
  // the first one's job with a configuration of its own.
  task automatic ring_config_during_occasions(prach_case c);
    logic [39:0] wanted[$];
    int          mark;
    int          jobs_before;
    if (c == null) return;
    if (c.occ_len.size() != 2 || c.regs2.size() == 0) begin
      fail($sformatf("case %s needs two occasions and regs2.hex", c.name));
      return;
    end
    write_config(c);
    clear_status();
    read_jobs(jobs_before);
    mark = rx_data.size();
    fork
      send_occasion(c, 0, 2'b00);
      begin
        wait (spec_sent >= 1000);
        commit_other_set(c);
        wait (spec_sent >= 4000);
        write_config(c);
        write_list(c.regs2);
      end
    join
    fork
      send_occasion(c, 1, 2'b00);
      begin
        wait (spec_sent >= 600);
        commit_other_set(c);
      end
    join
    wait_quiet();
    c.expected(2'b00, wanted);
    check_reports("configuration committed during occasions and jobs", mark, wanted);
    count_jobs("configuration committed during occasions and jobs", jobs_before, c.model_jobs);
    check_status(3'b000, "configuration committed during occasions and jobs");

    // the second set again, then a root staged without COMMIT
    write_config(c);
    write_list(c.regs2);
    ring_write(4'(TOP_NODE), REG_ROOT_BASE, 16'h0001);
    ring_expect(4'(TOP_NODE), REG_ROOT_BASE, 16'h0001, "staged root");
    read_jobs(jobs_before);
    mark = rx_data.size();
    send_occasion(c, 1, 2'b10);
    wait_quiet();
    wanted.delete();
    c.expected_of(c.occ_tag(1), c.occ_tag(1) ^ 2'b10, wanted);
    check_reports("root staged without COMMIT", mark, wanted);
    count_jobs("root staged without COMMIT", jobs_before, 1);
  endtask

  // Run 6: random backpressure keeps every report in order; with rpt_ready
  // held low the queue keeps its first 16 and counts the rest as dropped.
  task automatic test_reports();
    prach_case   c = case_at(0);
    logic [39:0] wanted[$];
    logic [39:0] kept[$];
    int          mark;
    int          dropped;
    if (c == null) return;

    ready_mode = 1;
    ready_pct = 25;
    run_case(c, 2'b00, 0, 1, "random rpt_ready");
    ring_expect(4'(TOP_NODE), REG_DROPS, 16'h0000, "DROPS after backpressure");
    ready_mode = 0;
    wait_cycles(50);

    // PREAMBLES above 64 acts as 64
    ring_write(4'(TOP_NODE), REG_PREAMBLES, 16'd127);
    ring_write(4'(TOP_NODE), REG_COMMIT, 16'h0000);
    ready_mode = 2;
    wait_cycles(4);
    mark = rx_data.size();
    send_occasion(c, 0, 2'b01);
    wait_quiet();
    c.expected(2'b01, wanted);
    if (wanted.size() <= 16) begin
      fail($sformatf("overflow: case %s gives only %0d reports", c.name, wanted.size()));
      ready_mode = 0;
      return;
    end
    dropped = wanted.size() - 16;
    if (dropped > 255) dropped = 255;
    ring_expect(4'(TOP_NODE), REG_DROPS, 16'(dropped), "DROPS after overflow");
    check_status(STATUS_REPORT, "after overflow");
    ring_write(4'(TOP_NODE), REG_STATUS, 16'h0003);
    check_status(STATUS_REPORT, "after clearing the other STATUS bits");

    ready_mode = 0;
    wait_cycles(200);
    for (int i = 0; i < 16; i++) kept.push_back(wanted[i]);
    check_reports("reports kept by a full queue", mark, kept);
    ring_expect(4'(TOP_NODE), REG_DROPS, 16'(dropped), "DROPS after the queue drained");

    ring_write(4'(TOP_NODE), REG_STATUS, 16'h0004);
    check_status(3'b000, "after clearing report_drop");
    ring_write(4'(TOP_NODE), REG_DROPS, 16'h0055);
    ring_expect(4'(TOP_NODE), REG_DROPS, 16'h0000, "DROPS after a write");
    check_tiles("end of run");
  endtask

  // beams that start a block in the first occasion of a case, in order
  function automatic void case_beams(prach_case c, ref int beams[$]);
    for (int k = 0; k < c.occ_len[0]; k++) begin
      logic [39:0] word = c.samples[c.occ_start[0] + k];
      if (word[39]) beams.push_back(int'(word[38:36]));
    end
  endfunction

  // Sends the first occasion of a case with the tag given outright,
  // optionally with one beam cut short or with random samples.
  task automatic send_tagged(prach_case c, logic [1:0] tag, int short_beam = -1, int short_len = 0,
                             bit scramble = 0);
    if (!scramble) begin
      send_occasion(c, 0, c.occ_tag(0) ^ tag, 0, short_beam, short_len);
    end else begin
      for (int k = 0; k < c.occ_len[0]; k++) begin
        logic [39:0] word = c.samples[c.occ_start[0] + k];
        clk_edge();
        spec_sample({word[39:36], tag, 2'b00, 32'($urandom)}, 2'b00);
      end
      clk_edge();
      spec_idle();
    end
  endtask

  task automatic count_jobs(string what, int jobs_before, int wanted_jobs);
    int jobs_after;
    read_jobs(jobs_after);
    if (((jobs_after - jobs_before) & 8'hFF) != (wanted_jobs & 8'hFF))
      fail($sformatf("%s: %0d jobs started, expected %0d", what, (jobs_after - jobs_before) & 8'hFF, wanted_jobs));
  endtask

  // Run 7: the model's overrun and no-job cases, a third occasion while
  // both buffers are owned, and a tag repeated after a short last beam
  task automatic test_occasions();
    prach_case   over = case_at(0);
    prach_case   no_job = case_at(1);
    prach_case   many = case_at(2);
    logic [39:0] wanted[$];
    logic [1:0]  first_tag;
    int          beams[$];
    int          jobs;
    int          jobs_before;
    int          mark;
    if (over == null || no_job == null || many == null) return;

    run_case(over);

    // BOTH BUFFERS OWNED
    // The workload's set cut to five roots gives five jobs, so the first
    // occasion's buffer stays owned 10,500 cycles after it completes, while
    // the second occasion streams and completes. Reports of a job do not
    // depend on the roots after it.
    write_config(many);
    ring_write(4'(TOP_NODE), REG_ROOTS, 16'd5);
    ring_write(4'(TOP_NODE), REG_COMMIT, 16'h0000);
    clear_status();
    read_jobs(jobs_before);
    mark = rx_data.size();
    send_tagged(many, 2'd0);
    send_tagged(many, 2'd1);
    send_tagged(many, 2'd2, -1, 0, 1);
    wait_quiet();
    wanted.delete();
    for (int round = 0; round < 2; round++)
      foreach (many.reports[i])
        if (many.reports[i][37:32] < 6'd40) wanted.push_back({2'(round), many.reports[i][37:0]});
    check_reports("third occasion while both buffers are owned", mark, wanted);
    check_status(STATUS_DROPPED, "third occasion while both buffers are owned");
    count_jobs("third occasion while both buffers are owned", jobs_before, 10);
    clear_status();

    // THE DROPPED TAG AGAIN WITH ITS LAST BEAM SHORT, THEN WHOLE
    first_tag = over.occ_tag(0);
    jobs = over.jobs();
    case_beams(over, beams);
    write_config(over);
    read_jobs(jobs_before);
    mark = rx_data.size();
    send_tagged(over, 2'd2, beams[beams.size() - 1], 500);
    send_tagged(over, 2'd2);
    wait_quiet();
    wanted.delete();
    over.expected_of(first_tag, 2'd2, wanted);
    check_reports("tag repeated after a short beam", mark, wanted);
    check_status(STATUS_ABANDONED, "tag repeated after a short beam");
    count_jobs("tag repeated after a short beam", jobs_before, jobs);

    run_case(no_job);

    // NO JOB BY CONFIGURATION
    // Each occasion below yields no job and must free buffer 0 at once, so
    // the next one on the same buffer is taken. The last one has the
    // no-job case's second set and gives its report.
    write_config(no_job);
    write_list(no_job.regs2);
    clear_status();
    read_jobs(jobs_before);
    mark = rx_data.size();
    no_job_variant(no_job, REG_PREAMBLES, 16'h0000, 2'd0);
    no_job_variant(no_job, REG_ROOTS, 16'h0000, 2'd2);
    no_job_variant(no_job, REG_SET, no_job.reg_value(REG_SET, 16'h0) | 16'h00F0, 2'd0);
    no_job_variant(no_job, REG_ROOT_BASE, 16'd900, 2'd2);
    no_job_variant(no_job, REG_ROOT_BASE, 16'd0, 2'd0);
    send_occasion(no_job, 1, no_job.occ_tag(1) ^ 2'd2);
    wait_quiet();
    wanted.delete();
    no_job.expected_of(no_job.occ_tag(1), 2'd2, wanted);
    check_reports("occasions with no job by configuration", mark, wanted);
    check_status(3'b000, "occasions with no job by configuration");
    count_jobs("occasions with no job by configuration", jobs_before, 1);

    root_list_bits();
    check_tiles("end of run");
  endtask

  // EVERY BIT OF EVERY ROOT ENTRY
  // Under type A with N_CS = 15 the roots 60, 229 and 779 have no cyclic
  // shift, and every root one bit away from one of them has shifts, for each
  // bit in both directions. Each of the three fills the whole list for one
  // occasion on each buffer, so a bit of the staging, committed or buffer
  // copy of any entry that is stuck or inverted starts a job.
  localparam int SKIP_CYCLES = 500;              // a skipped root, at most
  localparam int LIST_CYCLES = 64 * SKIP_CYCLES;

  task automatic root_list_bits();
    int          skipped[3] = '{60, 229, 779};
    logic [23:0] writes[$];
    int          jobs_before;
    int          mark;
    writes.push_back({REG_SET, 16'h0000});
    writes.push_back({REG_PREAMBLES, 16'd64});
    writes.push_back({REG_BEAMS, 16'h0001});
    writes.push_back({REG_THRESHOLD, 16'd192});
    writes.push_back({REG_ROOTS, 16'd64});
    write_list(writes);
    clear_status();
    read_jobs(jobs_before);
    mark = rx_data.size();
    foreach (skipped[p]) begin
      writes.delete();
      for (int i = 0; i < 64; i++) writes.push_back({REG_ROOT_BASE + 8'(i), 16'(skipped[p])});
      writes.push_back({REG_COMMIT, 16'h0000});
      write_list(writes);
      for (int buffer = 0; buffer < 2; buffer++) begin
        // the occasion two back must have walked its list and freed this buffer
        if (p > 0) wait_cycles(LIST_CYCLES);
        send_random_block(3'd0, 2'(buffer));
      end
    end
    wait_cycles(2 * LIST_CYCLES);
    if (rx_data.size() != mark)
      fail($sformatf("root list of skipped roots: %0d reports", rx_data.size() - mark));
    count_jobs("root list of skipped roots", jobs_before, 0);
    check_status(3'b000, "root list of skipped roots");
  endtask

  // One block of random samples
  task automatic send_random_block(logic [2:0] beam, logic [1:0] tag);
    for (int k = 0; k < SEQ_LEN; k++) begin
      clk_edge();
      spec_sample({k == 0, beam, tag, 2'b00, 32'($urandom)}, 2'b00);
    end
    clk_edge();
    spec_idle();
  endtask

  // One register of the committed set changed so that the occasion has no
  // job, the occasion, then the register back.
  task automatic no_job_variant(prach_case c, logic [7:0] addr, logic [15:0] value, logic [1:0] tag);
    logic [15:0] kept;
    kept = c.reg_value(addr, 16'h0);
    foreach (c.regs2[i]) if (c.regs2[i][23:16] == addr) kept = c.regs2[i][15:0];
    ring_write(4'(TOP_NODE), addr, value);
    ring_write(4'(TOP_NODE), REG_COMMIT, 16'h0000);
    send_occasion(c, 1, c.occ_tag(1) ^ tag);
    ring_write(4'(TOP_NODE), addr, kept);
    ring_write(4'(TOP_NODE), REG_COMMIT, 16'h0000);
    wait_cycles(1000 * c.roots() + 500);
  endtask

  // Posts a frame whose first byte is taken on the n-th ring_clk edge
  // after release_ns. The driver must be idle for that to hold.
  task automatic post_at_edge(real release_ns, int n, logic [3:0] node, bit write, logic [7:0] addr,
                              logic [15:0] data, output int id);
    forever begin
      @(posedge ring_clk);
      if ($realtime + RING_PERIOD_NS * (2 - n) > release_ns) break;
    end
    #(DRIVE_NS);
    if (ring_busy || ring_tx_q.size() != 0) fail("bench: ring driver busy when a timed frame is posted");
    id = ring_post(node, write, addr, data);
  endtask

  task automatic post_first_ring_cycle(real release_ns, logic [15:0] value, output int id);
    post_at_edge(release_ns, 1, 4'(TOP_NODE), 1'b1, REG_THRESHOLD, value, id);
  endtask

  // Waits until the driver has sent a frame, then a number of clk cycles.
  task automatic after_sent(int id, int cycles);
    while (!ring_refused.exists(id)) @(posedge clk);
    wait_cycles(cycles);
  endtask

  // Bytes before the fifth ring_clk edge after a reset are ignored, so the
  // write in the first cycle must leave THRESHOLD as it was.
  task automatic check_first_access(int id, logic [15:0] value, logic [15:0] previous, string what);
    ring_expect(4'(TOP_NODE), REG_THRESHOLD, previous, {what, ", first-cycle write"});
    if (ring_got[id]) fail($sformatf("%s: the ring frame of the first cycle after reset was served", what));
  endtask

  // Random inputs with both resets released and the state unknown
  task automatic random_inputs(int cycles);
    ring_noise = 1'b1;
    ready_mode = 1;
    repeat (cycles) begin
      clk_edge();
      spec_valid    = 1'($urandom);
      spec_first    = ($urandom_range(99) < 5);
      spec_beam     = 3'($urandom);
      spec_occasion = 2'($urandom);
      spec_i        = 16'($urandom);
      spec_q        = 16'($urandom);
    end
    clk_edge();
    spec_idle();
    ring_noise = 1'b0;
  endtask

  // After rst_n every register reads 0 and nothing has started.
  task automatic check_reset_state(string what);
    int ids[$];
    ids.push_back(ring_post(4'(TOP_NODE), 1'b0, REG_SET, READ_FILL));
    ids.push_back(ring_post(4'(TOP_NODE), 1'b0, REG_PREAMBLES, READ_FILL));
    ids.push_back(ring_post(4'(TOP_NODE), 1'b0, REG_BEAMS, READ_FILL));
    ids.push_back(ring_post(4'(TOP_NODE), 1'b0, REG_THRESHOLD, READ_FILL));
    ids.push_back(ring_post(4'(TOP_NODE), 1'b0, REG_ROOTS, READ_FILL));
    ids.push_back(ring_post(4'(TOP_NODE), 1'b0, REG_STATUS, READ_FILL));
    ids.push_back(ring_post(4'(TOP_NODE), 1'b0, REG_DROPS, READ_FILL));
    for (int i = 0; i < 64; i += 9) ids.push_back(ring_post(4'(TOP_NODE), 1'b0, REG_ROOT_BASE + 8'(i), READ_FILL));
    ring_wait_all();
    foreach (ids[i])
      if (!ring_got[ids[i]] || ring_rdata[ids[i]] !== 16'h0000)
        fail($sformatf("%s: register read %0d gives %04h, not its reset value 0", what, i, ring_rdata[ids[i]]));
    check_tiles(what, 0);
  endtask

  // Reset at each clk cycle of one frame's trip through the ring, then a
  // write and a read that must both succeed. The frame caught by rst_n is
  // lost and THRESHOLD is back at 0; one caught by ring_rst_n takes effect
  // whole or not at all.
  task automatic reset_sweep(bit core);
    int          id;
    longint      latency;
    logic [15:0] previous;
    logic [15:0] data;
    string       what = core ? "rst_n sweep" : "ring_rst_n sweep";
    ring_write(4'(TOP_NODE), REG_THRESHOLD, 16'h0F0F);
    previous = 16'h0F0F;
    id = ring_post(4'(TOP_NODE), 1'b0, REG_THRESHOLD, 16'h0000);
    ring_wait(id);
    latency = ring_done_cycle.exists(id) ? ring_done_cycle[id] - ring_start_cycle[id] : 120;
    note($sformatf("%s over %0d clk cycles of a frame", what, latency + 4));
    for (int offset = 0; offset <= latency + 4; offset++) begin
      logic [15:0] caught = 16'h8000 | 16'(offset);
      logic [15:0] value = 16'h4000 | 16'(offset);
      id = ring_post(4'(TOP_NODE), 1'b1, REG_THRESHOLD, caught);
      while (!ring_start_cycle.exists(id)) @(posedge clk);
      while (cycle < ring_start_cycle[id] + offset) @(posedge clk);
      if (core) core_reset(CORE_RESET_CYCLES, 1'b0);
      else      ring_reset(RING_RESET_CYCLES, 1'b0);
      settle_after_reset();
      ring_read(4'(TOP_NODE), REG_THRESHOLD, data);
      if (core && data !== 16'h0000)
        fail($sformatf("%s at offset %0d: THRESHOLD reads %04h after rst_n", what, offset, data));
      if (!core && data !== previous && data !== caught)
        fail($sformatf("%s at offset %0d: THRESHOLD reads %04h, neither %04h nor %04h", what, offset, data,
                       previous, caught));
      ring_write(4'(TOP_NODE), REG_THRESHOLD, value);
      ring_expect(4'(TOP_NODE), REG_THRESHOLD, value, $sformatf("%s at offset %0d", what, offset));
      previous = value;
    end
  endtask

  // Run 8: resets alone and together, at minimum length, from a random
  // start, in mid-traffic and at every cycle of a ring frame
  task automatic test_resets();
    prach_case   c = case_at(0);
    logic [39:0] wanted[$];
    int          id;
    int          mark;
    int          reset_mark;
    if (c == null) return;

    // RANDOM START, BOTH RESETS TOGETHER
    // The committed set is empty after rst_n, so the occasion sent in the
    // first cycle opens nothing.
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    random_inputs(200 + $urandom_range(200));
    ready_mode = 0;
    fork
      core_reset();
      ring_reset();
      begin
        @(core_last_edge);
        send_tagged(c, 2'd0);
      end
      begin
        wait (!rst_n);
        checks_armed = 1'b1;
        #1;
        post_first_ring_cycle(core_release_ns, 16'h5AC3, id);
        settle_after_reset();
        check_first_access(id, 16'h5AC3, 16'h0000, "both resets");
        check_reset_state("after both resets");
      end
    join
    mark = rx_data.size();
    wait_cycles(3000);
    check_reset_state("after the occasion of the first cycle");
    if (rx_data.size() != mark) fail("reports after both resets with an empty configuration");
    run_case(c, c.occ_tag(0) ^ 2'd2, 0, 1, "detection after both resets");

    // RST_N ALONE WHILE A JOB RUNS AND A RING FRAME IS ON THE CHAIN
    // The frame on the chain and one sent during the reset are lost.
    write_config(c);
    mark = rx_data.size();
    send_tagged(c, 2'd1);
    wait_cycles(2400 + 1900);
    id = ring_post(4'd5, 1'b0, TILE_JOBS, 16'h0000);
    after_sent(id, 12);
    reset_mark = rx_data.size();
    fork
      core_reset();
      begin
        @(core_last_edge);
        send_tagged(c, 2'd3);
      end
      begin
        int during;
        wait (!rst_n);
        #1;
        during = ring_post(4'(TOP_NODE), 1'b1, REG_BEAMS, 16'h00FF);
        post_first_ring_cycle(core_release_ns, 16'h5AC4, id);
        if (!ring_refused[during]) fail("bench: the frame meant for the reset was sent after it");
        settle_after_reset();
        check_first_access(id, 16'h5AC4, 16'h0000, "rst_n alone");
        check_reset_state("after rst_n alone");
      end
    join
    wait_quiet();
    check_reset_state("after the occasion of the first cycle");
    wanted.delete();
    c.expected_of(c.occ_tag(0), 2'd1, wanted);
    check_prefix("rst_n alone", mark, reset_mark, wanted, 2'd1);
    run_case(c, c.occ_tag(0) ^ 2'd2, 0, 1, "detection after rst_n alone");

    // RST_N DURING THE LOAD OF TILE 3
    // Tile 3 counts the job at its root_first, and a ring read takes far less
    // than a load, so the reset that follows the count falls inside that load.
    load_reset(c, 4'd3);
    run_case(c, c.occ_tag(0) ^ 2'd1, 0, 1, "detection after rst_n during a load");

    // RING_RST_N ALONE WHILE AN OCCASION STREAMS: THE CORE GOES ON
    // One frame is on the chain and may return, one is cut while it is
    // received. Frames starting on the fourth and fifth edge after the
    // release pin down the first edge that takes a byte.
    mark = rx_data.size();
    fork
      send_tagged(c, 2'd1);
      begin
        int on_chain;
        int cut;
        int early;
        int late;
        wait_cycles(2000);
        on_chain = ring_post(4'd6, 1'b0, TILE_ID, 16'h0000);
        after_sent(on_chain, 8);
        cut = ring_post(4'd3, 1'b0, TILE_ID, 16'h0000);
        while (!ring_start_cycle.exists(cut)) @(posedge clk);
        wait_ring_cycles(2);
        fork
          ring_reset();
          begin
            wait (!ring_rst_n);
            #1;
            post_first_ring_cycle(ring_release_ns, 16'h5AC5, id);
          end
        join
        settle_after_reset();
        check_first_access(id, 16'h5AC5, c.reg_value(REG_THRESHOLD, 16'h0), "ring_rst_n alone");
        fork
          ring_reset();
          begin
            wait (!ring_rst_n);
            #1;
            post_at_edge(ring_release_ns, RING_ACCEPT_EDGE - 1, 4'(TOP_NODE), 1'b1, REG_THRESHOLD, 16'h5AC6, early);
          end
        join
        settle_after_reset();
        check_first_access(early, 16'h5AC6, c.reg_value(REG_THRESHOLD, 16'h0), "frame from the fourth edge");
        fork
          ring_reset();
          begin
            wait (!ring_rst_n);
            #1;
            post_at_edge(ring_release_ns, RING_ACCEPT_EDGE, 4'(TOP_NODE), 1'b1, REG_THRESHOLD, 16'h5AC7, late);
          end
        join
        ring_wait(late);
        if (!ring_got[late]) fail("a frame from the fifth ring_clk edge after ring_rst_n was not served");
        ring_expect(4'(TOP_NODE), REG_THRESHOLD, 16'h5AC7, "frame from the fifth edge");
        ring_write(4'(TOP_NODE), REG_THRESHOLD, c.reg_value(REG_THRESHOLD, 16'h0));
      end
    join
    foreach (c.regs[i])
      if (c.regs[i][23:16] != REG_COMMIT)
        ring_expect(4'(TOP_NODE), c.regs[i][23:16], c.reg_value(c.regs[i][23:16], 16'h0),
                    "register kept through ring_rst_n");
    wait_quiet();
    wanted.delete();
    c.expected_of(c.occ_tag(0), 2'd1, wanted);
    check_reports("ring_rst_n alone during an occasion", mark, wanted);
    check_status(3'b000, "ring_rst_n alone");

    // EACH CYCLE OF A FRAME CROSSING
    reset_sweep(1'b0);
    reset_sweep(1'b1);
    run_case(c, c.occ_tag(0) ^ 2'd3, 0, 1, "detection after the sweeps");
    check_tiles("end of run");
  endtask

  task automatic load_reset(prach_case c, logic [3:0] tile);
    logic [15:0] data;
    logic [15:0] counted;
    longint      start;
    int          mark;
    write_config(c);
    ring_read(tile, TILE_JOBS, counted);
    mark = rx_data.size();
    send_tagged(c, 2'd3);
    start = cycle;
    do begin
      ring_read(tile, TILE_JOBS, data);
    end while (data === counted && cycle - start < 4000);
    if (data === counted) fail($sformatf("load reset: tile %0d started no job", tile));
    note($sformatf("rst_n %0d cycles after the last sample, tile %0d JOBS %0d", cycle - start, tile, data));
    core_reset();
    settle_after_reset();
    check_reset_state("after rst_n during a load");
    wait_cycles(QUIET_CYCLES);
    if (rx_data.size() != mark) fail($sformatf("load reset: %0d reports of the cut job", rx_data.size() - mark));
  endtask

  // Reports of an occasion cut by rst_n: those that left before it are a
  // prefix of the expected list, and none of its tag follows.
  task automatic check_prefix(string what, int mark, int reset_mark, ref logic [39:0] wanted[$],
                              input logic [1:0] tag);
    for (int i = mark; i < reset_mark; i++)
      if (i - mark >= wanted.size() || rx_data[i] !== wanted[i - mark])
        fail($sformatf("%s: report %s before the reset is not the expected one", what, hex40(rx_data[i])));
    for (int i = reset_mark; i < rx_data.size(); i++)
      if (rx_data[i][39:38] == tag)
        fail($sformatf("%s: report %s of the cut occasion after the reset", what, hex40(rx_data[i])));
  endtask

  // The reset run starts with both resets released, from whatever state
  // the flops come up in.
  initial begin
    string run;
    if (!$value$plusargs("test=%s", run)) run = "";
    rst_n      = (run == "resets");
    ring_rst_n = (run == "resets");
    scan_en    = 1'b0;
    scan_in    = '0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    #0.01;
    load_cases();
    note($sformatf("clk %0.3f ns, ring_clk %0.1f ns, seed %0d", clk_period_ns, RING_PERIOD_NS, seed));
    if (test_name != "resets") power_on();
    case (test_name)
      "detect":    test_detect();
      "ring":      test_ring();
      "reports":   test_reports();
      "occasions": test_occasions();
      "resets":    test_resets();
      "adjacent":  test_adjacent();
      "workload":  test_workload();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

  task automatic finish_test();
    ring_wait_all();
    wait_cycles(200);
    foreach (ring_pending[i])
      if (!ring_pending[i].maybe && !ring_pending[i].dead)
        fail($sformatf("ring frame %08h never returned", ring_pending[i].sent));
    note($sformatf("%0d clk cycles, %0d reports, ring frames started in clk quarters %0d %0d %0d %0d",
                   cycle, rx_data.size(), ring_phase_count[0], ring_phase_count[1],
                   ring_phase_count[2], ring_phase_count[3]));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
