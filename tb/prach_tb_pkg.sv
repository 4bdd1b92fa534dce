package prach_tb_pkg;

  localparam int SEQ_LEN  = 839;
  localparam int TILES    = 8;
  localparam int TOP_NODE = 8;

  // TOP REGISTERS
  localparam logic [7:0] REG_SET        = 8'h00;
  localparam logic [7:0] REG_PREAMBLES  = 8'h01;
  localparam logic [7:0] REG_BEAMS      = 8'h02;
  localparam logic [7:0] REG_THRESHOLD  = 8'h03;
  localparam logic [7:0] REG_ROOTS      = 8'h04;
  localparam logic [7:0] REG_COMMIT     = 8'h05;
  localparam logic [7:0] REG_STATUS     = 8'h08;
  localparam logic [7:0] REG_DROPS      = 8'h09;
  localparam logic [7:0] REG_INFO       = 8'h0A;
  localparam logic [7:0] REG_ROOT_BASE  = 8'h40;

  // TILE REGISTERS
  localparam logic [7:0] TILE_STATUS    = 8'h00;
  localparam logic [7:0] TILE_ID        = 8'h01;
  localparam logic [7:0] TILE_JOBS      = 8'h02;

  localparam logic [2:0] STATUS_DROPPED   = 3'b001;
  localparam logic [2:0] STATUS_ABANDONED = 3'b010;
  localparam logic [2:0] STATUS_REPORT    = 3'b100;

  // One test case written by the model: register list, occasions, samples
  // and the reports that must leave, in order.
  class prach_case;
    string       name;
    logic [23:0] regs[$];
    logic [23:0] regs2[$];       // later writes, see regs2_occ and regs2_sample
    int          regs2_occ;
    int          regs2_sample;
    int          occ_len[$];
    int          occ_start[$];
    int          occ_gap[$];     // idle cycles before each occasion
    logic [39:0] samples[$];
    logic [39:0] reports[$];
    int          model_jobs;     // jobs of all occasions, as the model counts them
    logic [2:0]  model_status;

    function new();
      regs2_occ    = -1;
      regs2_sample = 0;
      model_jobs   = -1;
      model_status = 3'b000;
    endfunction

    function logic [15:0] reg_value(logic [7:0] addr, logic [15:0] fallback);
      logic [15:0] value = fallback;
      foreach (regs[i])
        if (regs[i][23:16] == addr) value = regs[i][15:0];
      return value;
    endfunction

    function int roots();
      return int'(reg_value(REG_ROOTS, 16'd64) & 16'h7F);
    endfunction

    // jobs that the committed configuration of this case gives one occasion
    function int jobs();
      logic [15:0] set_word = reg_value(REG_SET, 16'h0);
      int count = int'(reg_value(REG_PREAMBLES, 16'd64) & 16'h7F);
      int first = 0;
      int result = 0;
      if (count > 64) count = 64;
      for (int r = 0; r < roots() && r < 64 && first < count; r++) begin
        int u = int'(reg_value(REG_ROOT_BASE + 8'(r), 16'h0) & 16'h3FF);
        int w = shifts_of_root(u, set_word[0], set_word[1], int'(set_word[7:4]));
        if (w > 0) begin
          result++;
          first += w;
        end
      end
      return result;
    endfunction

    function logic [1:0] occ_tag(int occ);
      return samples[occ_start[occ]][35:34];
    endfunction

    // expected reports of one occasion tag, under another tag
    function void expected_of(logic [1:0] tag, logic [1:0] new_tag, ref logic [39:0] out[$]);
      foreach (reports[i])
        if (reports[i][39:38] == tag) out.push_back({new_tag, reports[i][37:0]});
    endfunction

    // expected reports, with every tag xor'ed as the samples were
    function void expected(logic [1:0] tag_xor, ref logic [39:0] out[$]);
      foreach (reports[i])
        out.push_back({reports[i][39:38] ^ tag_xor, reports[i][37:0]});
    endfunction
  endclass

  // One ring frame in flight, with what its returned copy must hold
  typedef struct {
    int          id;
    logic [31:0] sent;         // byte 0 in the top bits
    bit          served;       // a node exists and the served bit was clear
    bit          started;      // the driver has begun to send it
    bit          maybe;        // caught by ring_rst_n, may be lost
    bit          dead;         // not taken whole, or caught by rst_n: must not return
    bit          check_data;
    logic [15:0] expect_data;
  } ring_txn_t;

  // A frame waiting for the ring driver
  typedef struct {
    logic [63:0] bytes;        // byte i in bits [8*i +: 8]
    int          len;
    int          id;
  } ring_frame_t;

  // CYCLIC SHIFTS OF A ROOT, TS 38.211 CLAUSE 6.3.3.1
  // Used only to count the jobs of an occasion.
  function automatic int ncs_value(bit set_type, bit format_group, int zczc);
    int a_long[15]  = '{15, 18, 22, 26, 32, 38, 46, 55, 68, 82, 100, 128, 158, 202, 237};
    int b_long[13]  = '{15, 18, 22, 26, 32, 38, 46, 55, 68, 82, 100, 118, 137};
    int a_short[16] = '{36, 57, 72, 81, 89, 94, 103, 112, 121, 132, 137, 152, 173, 195, 216, 237};
    int b_short[14] = '{36, 57, 60, 63, 65, 68, 71, 77, 81, 85, 97, 109, 122, 137};
    if (!format_group && !set_type) return (zczc < 15) ? a_long[zczc] : 0;
    if (!format_group &&  set_type) return (zczc < 13) ? b_long[zczc] : 0;
    if ( format_group && !set_type) return (zczc < 16) ? a_short[zczc] : 0;
    return (zczc < 14) ? b_short[zczc] : 0;
  endfunction

  function automatic int inverse_mod(int u);
    for (int q = 1; q < SEQ_LEN; q++)
      if ((q * u) % SEQ_LEN == 1) return q;
    return 0;
  endfunction

  function automatic int max0(int numerator, int n);
    return (numerator < 0) ? 0 : numerator / n;
  endfunction

  function automatic int min2(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int shifts_of_root(int u, bit set_type, bit format_group, int zczc);
    int l = SEQ_LEN;
    int n;
    int utilde;
    int du;
    int n_shift;
    int d_start;
    int n_group;
    int nbar;
    int nbb;
    int nhat;
    n = ncs_value(set_type, format_group, zczc);
    if (n == 0 || u <= 0 || u >= l) return 0;
    utilde = inverse_mod(u);
    du = (utilde < 420) ? utilde : l - utilde;
    nbb = 0;
    nhat = 0;
    if (!set_type) begin
      if (du >= n && 3 * du < l) begin
        n_shift = du / n;
        d_start = 2 * du + n_shift * n;
        n_group = l / d_start;
        nbar    = max0(l - 2 * du - n_group * d_start, n);
      end else if (3 * du > l && 2 * du <= l - n) begin
        n_shift = (l - 2 * du) / n;
        d_start = l - 2 * du + n_shift * n;
        n_group = du / d_start;
        nbar    = min2(max0(du - n_group * d_start, n), n_shift);
      end else begin
        return 0;
      end
    end else begin
      if (du >= n && 5 * du < l) begin
        n_shift = du / n;
        d_start = 4 * du + n_shift * n;
        n_group = l / d_start;
        nbar    = max0(l - 4 * du - n_group * d_start, n);
      end else if (5 * du > l && 4 * du <= l - n) begin
        n_shift = (l - 4 * du) / n;
        d_start = l - 4 * du + n_shift * n;
        n_group = du / d_start;
        nbar    = min2(max0(du - n_group * d_start, n), n_shift);
      end else if (4 * du >= l + n && 7 * du < 2 * l) begin
        n_shift = (4 * du - l) / n;
        d_start = 4 * du - l + n_shift * n;
        n_group = du / d_start;
        nbar    = max0(l - 3 * du - n_group * d_start, n);
        nbb     = min2(du - n_group * d_start, 4 * du - l - nbar * n) / n;
        nhat    = (((nbar == 0) ? (du - n_group * d_start) : (4 * du - l - nbar * n)) / n) - nbb;
      end else if (7 * du > 2 * l && 3 * du <= l - n) begin
        n_shift = (l - 3 * du) / n;
        d_start = l - 3 * du + n_shift * n;
        n_group = du / d_start;
        nbar    = max0(4 * du - l - n_group * d_start, n);
        nbb     = min2(du - n_group * d_start, l - 3 * du - nbar * n) / n;
      end else if (3 * du >= l + n && 5 * du < 2 * l) begin
        n_shift = (3 * du - l) / n;
        d_start = 3 * du - l + n_shift * n;
        n_group = du / d_start;
        nbar    = max0(l - 2 * du - n_group * d_start, n);
      end else if (5 * du > 2 * l && 2 * du <= l - n) begin
        n_shift = (l - 2 * du) / n;
        d_start = 2 * (l - 2 * du) + n_shift * n;
        n_group = (l - du) / d_start;
        nbar    = max0(3 * du - l - n_group * d_start, n);
      end else begin
        return 0;
      end
    end
    return n_shift * n_group + nbar + nbb + nhat;
  endfunction

  function automatic string hex40(logic [39:0] word);
    return $sformatf("%010h (tag %0d pre %0d delay %0d kind %0d energy %0d)",
                     word, word[39:38], word[37:32], word[31:22], word[21:19], word[18:0]);
  endfunction

endpackage
