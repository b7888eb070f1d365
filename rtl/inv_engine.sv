module inv_engine #(
  parameter int INV_MULTS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] cfg_noise,
  input  logic [4:0]  cfg_wt_shift,
  input  logic        est_written,
  output logic        hest_req,
  output logic [7:0]  hest_addr,
  input  logic        hest_gnt,
  input  logic [95:0] hest_rdata,
  output logic        wt_req,
  output logic [7:0]  wt_addr,
  output logic [95:0] wt_wdata,
  input  logic        wt_gnt,
  output logic        pass_done,
  output logic        wt_valid
);

  // 48 products per bin in 23 groups on wide (18 x 18) and narrow (18 x 12) lanes
  localparam int LANES = INV_MULTS;
  localparam int OPS = 48;
  localparam int II = (OPS + LANES - 1) / LANES;
  localparam int WIDE = (8 + II - 1) / II;
  localparam int GROUPS = 23;
  localparam int BINS = 256;
  localparam int WIDE_WIDTH = 43;
  localparam int NARROW_WIDTH = 31;

  localparam int G_E2 = 0;
  localparam int G_E1 = 1;
  localparam int G_Y = 2;
  localparam int G_CORR = 3;
  localparam int G_UR = 4;
  localparam int G_UI = 5;
  localparam int G_VV = 6;
  localparam int G_W = 7;
  localparam int G_DRE = 15;
  localparam int G_DIM = 17;
  localparam int G_P = 19;

  function automatic int group_size(int group);
    if (group == G_E1) begin
      return 2;
    end
    if (group < G_W) begin
      return 1;
    end
    if (group < G_DRE) begin
      return 3;
    end
    return 2;
  endfunction

  // sum collected by a round A group: 0 d real, 1 d imaginary, 2 power
  function automatic int group_sum(int group);
    if (group < G_DIM) begin
      return 0;
    end
    if (group < G_P) begin
      return 1;
    end
    return 2;
  endfunction

  typedef int group_table_t [GROUPS];

  // slot order on the wide lanes, chosen so that each step of the
  // reciprocal chain finds its slot soon after its operands are ready
  function automatic int wide_order(int position);
    case (position)
      0: return G_UI;
      1: return G_Y;
      2: return G_E2;
      3: return G_CORR;
      4: return G_E1;
      5: return G_UR;
      default: return G_VV;
    endcase
  endfunction

  // first-fit placement, wide groups on wide lanes, the rest on narrow
  // lanes first; a lane or first cycle of -1 means the group does not fit
  function automatic group_table_t place(bit want_lane);
    group_table_t lanes;
    group_table_t slots;
    int fill [8];
    for (int l = 0; l < 8; l++) begin
      fill[l] = 0;
    end
    for (int position = 0; position < GROUPS; position++) begin
      int g;
      int lane;
      g = (position < G_W) ? wide_order(position) : position;
      lane = -1;
      for (int n = 0; n < LANES; n++) begin
        int l;
        l = (g < G_W) ? n : (n + WIDE) % LANES;
        if (lane < 0 && fill[l] + group_size(g) <= II && (g >= G_W || l < WIDE)) begin
          lane = l;
        end
      end
      lanes[g] = lane;
      slots[g] = -1;
      if (lane >= 0) begin
        slots[g] = fill[lane];
        fill[lane] = fill[lane] + group_size(g);
      end
    end
    return want_lane ? lanes : slots;
  endfunction

  localparam group_table_t LANE_OF = place(1'b1);
  localparam group_table_t SLOT_OF = place(1'b0);

  function automatic int group_lane(int group);
    return LANE_OF[group];
  endfunction

  function automatic int group_slot(int group);
    return SLOT_OF[group];
  endfunction

  function automatic bit placed();
    for (int g = 0; g < GROUPS; g++) begin
      if (LANE_OF[g] < 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int phase_of(int offset);
    return ((offset % II) + II) % II;
  endfunction

  // first cycle of a group at or after ready, in the group's own slot
  function automatic int issue_at(int group, int ready);
    int start;
    start = group_slot(group);
    while (start < ready) begin
      start = start + II;
    end
    return start;
  endfunction

  // a register loaded at the end of cycle offset holds the bin until
  // offset + II; copy n of its hold chain holds it for the n-th frame after
  function automatic int copy_of(int offset, int reader);
    return (reader - offset - 1) / II;
  endfunction

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int a_done_last();
    int last;
    last = 0;
    for (int g = G_DRE; g < GROUPS; g++) begin
      last = max2(last, group_slot(g) + group_size(g));
    end
    return last;
  endfunction

  // schedule, in cycles from the bank A load of the bin (offset -1)
  localparam int OFF_A1 = a_done_last() + 1;
  localparam int ISSUE_E2 = issue_at(G_E2, OFF_A1 + 1);
  localparam int ISSUE_E1 = issue_at(G_E1, OFF_A1 + 1);
  localparam int DONE_E2 = ISSUE_E2 + 1;
  localparam int DONE_E1 = ISSUE_E1 + 2;
  // the aligned e2 starts the e1 sum, so the lane delivers the denominator
  localparam int OFF_DEN = DONE_E1;
  localparam int OFF_B2 = OFF_DEN + 1;
  localparam int OFF_B3 = OFF_B2 + 1;
  localparam int ISSUE_Y = issue_at(G_Y, OFF_B3 + 1);
  localparam int OFF_C1 = ISSUE_Y + 1;
  localparam int ISSUE_CORR = issue_at(G_CORR, OFF_C1 + 1);
  localparam int OFF_D1 = ISSUE_CORR + 1;
  localparam int ISSUE_UR = issue_at(G_UR, OFF_D1 + 1);
  localparam int ISSUE_UI = issue_at(G_UI, OFF_D1 + 1);
  localparam int ISSUE_VV = issue_at(G_VV, OFF_D1 + 1);
  localparam int DONE_UR = ISSUE_UR + 1;
  localparam int DONE_UI = ISSUE_UI + 1;
  localparam int DONE_VV = ISSUE_VV + 1;
  localparam int OFF_E1 = max2(max2(DONE_UR, DONE_UI), DONE_VV) + 1;

  // e2 must be aligned before the e1 sum starts from it
  if (!placed() || ISSUE_E1 <= DONE_E2 || ISSUE_E1 > DONE_E2 + II) begin : g_unsupported
    $error("inv_engine: the groups do not fit the lanes for INV_MULTS %0d", INV_MULTS);
  end

  function automatic int group_issue(int group);
    case (group)
      G_E2: return ISSUE_E2;
      G_E1: return ISSUE_E1;
      G_Y: return ISSUE_Y;
      G_CORR: return ISSUE_CORR;
      G_UR: return ISSUE_UR;
      G_UI: return ISSUE_UI;
      G_VV: return ISSUE_VV;
      default: begin
        if (group < G_DRE) begin
          return issue_at(group, OFF_E1 + 1);
        end
        return group_slot(group);
      end
    endcase
  endfunction

  function automatic int group_done(int group);
    return group_issue(group) + group_size(group);
  endfunction

  function automatic int weight_done(bit want_last);
    int first;
    int last;
    first = 1 << 20;
    last = 0;
    for (int w = 0; w < 8; w++) begin
      first = (group_done(G_W + w) < first) ? group_done(G_W + w) : first;
      last = max2(last, group_done(G_W + w));
    end
    return want_last ? last : first;
  endfunction

  function automatic group_table_t done_table();
    group_table_t table_value;
    for (int g = 0; g < GROUPS; g++) begin
      table_value[g] = group_done(g);
    end
    return table_value;
  endfunction

  localparam group_table_t DONE_OF = done_table();
  localparam int OFF_FIRST = weight_done(1'b0);
  localparam int OFF_LAST = weight_done(1'b1);

  // estimate entry used as the multiplier of a weight product
  function automatic int weight_entry(int w, int term);
    int weight;
    bit imag;
    int g_index;
    int c_index;
    weight = w / 2;
    imag = w % 2 == 1;
    g_index = 6 - 2 * weight;
    c_index = 2 * weight;
    case (term)
      0: return g_index + (imag ? 1 : 0);
      1: return g_index + (imag ? 0 : 1);
      default: return c_index + (imag ? 1 : 0);
    endcase
  endfunction

  function automatic int estimate_copies(int entry);
    int copies;
    copies = 0;
    for (int w = 0; w < 8; w++) begin
      for (int term = 0; term < 3; term++) begin
        if (weight_entry(w, term) == entry) begin
          copies = max2(copies, copy_of(-1, group_issue(G_W + w) + term));
        end
      end
    end
    return copies;
  endfunction

  function automatic int weight_copies(bit want_shift);
    int copies;
    copies = 0;
    for (int w = 0; w < 8; w++) begin
      if (want_shift) begin
        copies = max2(copies, copy_of(OFF_E1, group_done(G_W + w) + 1));
      end else begin
        copies = max2(copies, copy_of(OFF_E1, group_issue(G_W + w) + 2));
      end
    end
    return copies;
  endfunction

  localparam int DN_COPIES = copy_of(OFF_A1, max2(max2(ISSUE_E1 + 1, ISSUE_UR), ISSUE_UI));
  localparam int QN_COPIES = copy_of(OFF_A1, ISSUE_E2);
  localparam int K_COPIES = max2(max2(copy_of(OFF_A1, DONE_E2), copy_of(OFF_A1, DONE_VV)), copy_of(OFF_A1, OFF_E1));
  localparam int M_COPIES = copy_of(OFF_B2, ISSUE_Y);
  localparam int LEAD_COPIES = max2(copy_of(OFF_B2, OFF_E1), copy_of(OFF_B2, OFF_D1));
  localparam int X0_COPIES = max2(copy_of(OFF_B3, ISSUE_CORR), copy_of(OFF_B3, OFF_D1));
  localparam int ERROR_COPIES = copy_of(OFF_C1, ISSUE_CORR);
  localparam int RECIP_COPIES = max2(max2(copy_of(OFF_D1, ISSUE_UR), copy_of(OFF_D1, ISSUE_UI)), copy_of(OFF_D1, ISSUE_VV));
  localparam int U_COPIES = weight_copies(1'b0);
  localparam int SHIFT_COPIES = weight_copies(1'b1);
  localparam int OFF_PUSH = OFF_LAST + 1;
  localparam int VALID_COPIES = copy_of(-1, OFF_LAST + 1);

  // queue depths per lane count
  // No depth holds eight lanes to two symbols when the estimate and weight
  // windows fall apart, so they take the most that the 5-bit counts allow.
  function automatic int queue_depth(int lanes);
    case (lanes)
      4: return 16;
      5: return 10;
      8: return 31;
      default: return 18;
    endcase
  endfunction

  localparam int QUEUE = queue_depth(LANES);
  localparam int RESULT_INDEX = (QUEUE > 1) ? $clog2(QUEUE) : 1;

  // clocks
  logic pass_active;
  logic pass_start;
  logic run;
  logic queue_clk;
  logic core_clk;

  clock_gate u_queue_gate (
    .clk(clk),
    .enable(!rst_n || pass_active || pass_start),
    .test_en(scan_en),
    .gclk(queue_clk)
  );

  clock_gate u_core_gate (
    .clk(clk),
    .enable(!rst_n || run),
    .test_en(scan_en),
    .gclk(core_clk)
  );

  // pass control
  logic dirty;
  logic last_write;

  assign pass_start = rst_n && !pass_active && dirty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty <= 1'b0;
      pass_active <= 1'b0;
      pass_done <= 1'b0;
      wt_valid <= 1'b0;
    end else begin
      dirty <= est_written | (dirty & !pass_start);
      pass_done <= last_write;
      if (pass_start) begin
        pass_active <= 1'b1;
      end else if (last_write) begin
        pass_active <= 1'b0;
      end
      if (last_write) begin
        wt_valid <= 1'b1;
      end
    end
  end

  // pass settings
  logic [15:0] noise;
  logic [4:0] wt_shift;

  always_ff @(posedge queue_clk) begin
    if (pass_start) begin
      noise <= cfg_noise;
      wt_shift <= cfg_wt_shift;
    end
  end

  // estimate prefetch
  logic [8:0] fetched;
  logic [1:0] read_pending;
  logic [4:0] prefetch_count;
  logic [95:0] prefetch_head;
  logic prefetch_pop;
  logic [4:0] prefetch_reserved;

  assign prefetch_reserved = prefetch_count + 5'(read_pending[0]) + 5'(read_pending[1]);
  assign hest_req = pass_active && !fetched[8] && prefetch_reserved < 5'(QUEUE);
  assign hest_addr = fetched[7:0];

  always_ff @(posedge queue_clk) begin
    if (!rst_n || pass_start) begin
      fetched <= '0;
      read_pending <= '0;
    end else begin
      if (hest_req && hest_gnt) begin
        fetched <= fetched + 9'd1;
      end
      read_pending <= {read_pending[0], hest_req & hest_gnt};
    end
  end

  inv_queue #(
    .WIDTH(96),
    .DEPTH(QUEUE)
  ) u_prefetch (
    .clk(queue_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(read_pending[1]),
    .push_data(hest_rdata),
    .pop(prefetch_pop),
    .head(prefetch_head),
    .count(prefetch_count)
  );

  // frame phase and stalls
  logic [3:0] phase;
  logic [8:0] issued;
  logic load_due;
  logic need_bin;
  logic [4:0] result_count;
  logic write_now;
  logic result_blocked;

  assign load_due = phase == 4'(II - 1);
  assign need_bin = !issued[8];
  // the next bin's first weight would land in a full result queue
  assign result_blocked = phase == 4'(phase_of(OFF_FIRST + 1)) && result_count == 5'(QUEUE) && !write_now;
  // the datapath has no stall logic, so a stall stops its clock and the
  // schedule resumes unchanged
  assign run = pass_active && !result_blocked && !(load_due && need_bin && prefetch_count == 5'd0);
  assign prefetch_pop = run && load_due && need_bin;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= load_due ? 4'd0 : phase + 4'd1;
    end
  end

  always_ff @(posedge queue_clk) begin
    if (!rst_n || pass_start) begin
      issued <= '0;
    end else if (prefetch_pop) begin
      issued <= issued + 9'd1;
    end
  end

  // one clock per frame phase for the registers loaded once a frame
  logic [II-1:0] phase_clk;

  for (genvar p = 0; p < II; p++) begin : g_phase_gate
    clock_gate u_phase_gate (
      .clk(core_clk),
      .enable(phase == 4'(p) || !rst_n),
      .test_en(scan_en),
      .gclk(phase_clk[p])
    );
  end

  // bank A and the estimate hold chains
  logic [95:0] bank_h;
  logic [VALID_COPIES:0] valid;

  always_ff @(posedge phase_clk[II-1]) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[VALID_COPIES-1:0], need_bin};
    end
  end

  always_ff @(posedge phase_clk[II-1]) begin
    bank_h <= prefetch_head;
  end

  localparam int H_COPIES = estimate_copies(0) > estimate_copies(1) ? estimate_copies(0) : estimate_copies(1);
  logic [11:0] h_copy [8][8];

  for (genvar i = 0; i < 8; i++) begin : g_hold_h
    localparam int STAGES = estimate_copies(i);
    logic [STAGES:0][11:0] copy;

    inv_hold #(
      .WIDTH(12),
      .STAGES(STAGES)
    ) u_hold (
      .clk(phase_clk[II-1]),
      .d(bank_h[12*i +: 12]),
      .copy(copy)
    );

    for (genvar n = 0; n < 8; n++) begin : g_copy
      assign h_copy[i][n] = copy[(n <= STAGES) ? n : STAGES];
    end
  end

  // stage registers and their hold chains
  logic signed [17:0] dn_re;
  logic signed [17:0] dn_im;
  logic [16:0] qn;
  logic [3:0] k;
  logic [3:0] kq;
  logic [16:0] m;
  logic [5:0] lead;
  logic zero;
  logic [16:0] x0;
  logic signed [17:0] error;
  logic [16:0] recip;
  logic signed [17:0] un_re;
  logic signed [17:0] un_im;
  logic signed [17:0] vn;
  logic [5:0] shift;

  logic [DN_COPIES:0][35:0] dn_copy;
  logic [QN_COPIES:0][16:0] qn_copy;
  logic [K_COPIES:0][7:0] k_copy;
  logic [M_COPIES:0][16:0] m_copy;
  logic [LEAD_COPIES:0][6:0] lead_copy;
  logic [X0_COPIES:0][16:0] x0_copy;
  logic [ERROR_COPIES:0][17:0] error_copy;
  logic [RECIP_COPIES:0][16:0] recip_copy;
  logic [U_COPIES:0][53:0] u_copy;
  logic [SHIFT_COPIES:0][5:0] shift_copy;

  inv_hold #(.WIDTH(36), .STAGES(DN_COPIES)) u_hold_dn (
    .clk(phase_clk[phase_of(OFF_A1)]),
    .d({dn_re, dn_im}),
    .copy(dn_copy)
  );

  inv_hold #(.WIDTH(17), .STAGES(QN_COPIES)) u_hold_qn (
    .clk(phase_clk[phase_of(OFF_A1)]),
    .d(qn),
    .copy(qn_copy)
  );

  inv_hold #(.WIDTH(8), .STAGES(K_COPIES)) u_hold_k (
    .clk(phase_clk[phase_of(OFF_A1)]),
    .d({k, kq}),
    .copy(k_copy)
  );

  inv_hold #(.WIDTH(17), .STAGES(M_COPIES)) u_hold_m (
    .clk(phase_clk[phase_of(OFF_B2)]),
    .d(m),
    .copy(m_copy)
  );

  inv_hold #(.WIDTH(7), .STAGES(LEAD_COPIES)) u_hold_lead (
    .clk(phase_clk[phase_of(OFF_B2)]),
    .d({lead, zero}),
    .copy(lead_copy)
  );

  inv_hold #(.WIDTH(17), .STAGES(X0_COPIES)) u_hold_x0 (
    .clk(phase_clk[phase_of(OFF_B3)]),
    .d(x0),
    .copy(x0_copy)
  );

  inv_hold #(.WIDTH(18), .STAGES(ERROR_COPIES)) u_hold_error (
    .clk(phase_clk[phase_of(OFF_C1)]),
    .d(error),
    .copy(error_copy)
  );

  inv_hold #(.WIDTH(17), .STAGES(RECIP_COPIES)) u_hold_recip (
    .clk(phase_clk[phase_of(OFF_D1)]),
    .d(recip),
    .copy(recip_copy)
  );

  inv_hold #(.WIDTH(54), .STAGES(U_COPIES)) u_hold_u (
    .clk(phase_clk[phase_of(OFF_E1)]),
    .d({un_re, un_im, vn}),
    .copy(u_copy)
  );

  inv_hold #(.WIDTH(6), .STAGES(SHIFT_COPIES)) u_hold_shift (
    .clk(phase_clk[phase_of(OFF_E1)]),
    .d(shift),
    .copy(shift_copy)
  );

  // lane operands per slot
  logic signed [17:0] slot_a [LANES][II];
  logic signed [17:0] slot_b [LANES][II];
  logic slot_negate [LANES][II];
  logic slot_first [LANES][II];
  logic slot_base [LANES][II];

  // copy read at a cycle, limited to the chain for slots of other groups
  function automatic int held(int offset, int reader, int copies);
    int copy;
    copy = (reader > offset) ? copy_of(offset, reader) : 0;
    return (copy > copies) ? copies : copy;
  endfunction

  function automatic int slot_group(int lane, int cycle);
    for (int g = 0; g < GROUPS; g++) begin
      if (group_lane(g) == lane && cycle >= group_slot(g) && cycle < group_slot(g) + group_size(g)) begin
        return g;
      end
    end
    return -1;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_slot_lane
    for (genvar cycle = 0; cycle < II; cycle++) begin : g_slot_cycle
      localparam int GROUP = slot_group(lane, cycle);
      localparam int TERM = (GROUP < 0) ? 0 : cycle - group_slot(GROUP);
      localparam int AT = (GROUP < 0) ? 0 : group_issue(GROUP) + TERM;
      localparam int W = GROUP - G_W;
      localparam int WEIGHT = W / 2;
      localparam bit IMAG = W % 2 == 1;
      localparam bit MINUS = WEIGHT == 1 || WEIGHT == 2;
      localparam int H = held(-1, AT, 7);
      localparam int DN = held(OFF_A1, AT, DN_COPIES);
      localparam int QC = held(OFF_A1, AT, QN_COPIES);
      localparam int MC = held(OFF_B2, AT, M_COPIES);
      localparam int XC = held(OFF_B3, AT, X0_COPIES);
      localparam int EC = held(OFF_C1, AT, ERROR_COPIES);
      localparam int RC = held(OFF_D1, AT, RECIP_COPIES);
      localparam int UC = held(OFF_E1, AT, U_COPIES);
      localparam int SQUARE = 2 * (GROUP - G_P) + TERM;

      assign slot_first[lane][cycle] = GROUP >= 0 && TERM == 0;
      assign slot_base[lane][cycle] = GROUP == G_E1 && TERM == 0;

      always_comb begin
        slot_a[lane][cycle] = '0;
        slot_b[lane][cycle] = '0;
        slot_negate[lane][cycle] = 1'b0;
        if (GROUP == G_DRE) begin
          // h00 h11 - h01 h10, real part in two pairs
          slot_a[lane][cycle] = 18'(signed'(h_copy[TERM][0]));
          slot_b[lane][cycle] = 18'(signed'(h_copy[6 + TERM][0]));
          slot_negate[lane][cycle] = TERM == 1;
        end else if (GROUP == G_DRE + 1) begin
          slot_a[lane][cycle] = 18'(signed'(h_copy[4 + TERM][0]));
          slot_b[lane][cycle] = 18'(signed'(h_copy[2 + TERM][0]));
          slot_negate[lane][cycle] = TERM == 0;
        end else if (GROUP == G_DIM) begin
          slot_a[lane][cycle] = 18'(signed'(h_copy[TERM][0]));
          slot_b[lane][cycle] = 18'(signed'(h_copy[7 - TERM][0]));
        end else if (GROUP == G_DIM + 1) begin
          slot_a[lane][cycle] = 18'(signed'(h_copy[4 + TERM][0]));
          slot_b[lane][cycle] = 18'(signed'(h_copy[3 - TERM][0]));
          slot_negate[lane][cycle] = 1'b1;
        end else if (GROUP >= G_P) begin
          // power, two squares per group
          slot_a[lane][cycle] = 18'(signed'(h_copy[SQUARE][0]));
          slot_b[lane][cycle] = 18'(signed'(h_copy[SQUARE][0]));
        end else if (GROUP == G_E1) begin
          slot_a[lane][cycle] = (TERM == 0) ? dn_copy[DN][35:18] : dn_copy[DN][17:0];
          slot_b[lane][cycle] = (TERM == 0) ? dn_copy[DN][35:18] : dn_copy[DN][17:0];
        end else if (GROUP == G_E2) begin
          slot_a[lane][cycle] = {2'b00, noise};
          slot_b[lane][cycle] = {1'b0, qn_copy[QC]};
        end else if (GROUP == G_Y) begin
          slot_a[lane][cycle] = {1'b0, m_copy[MC]};
          slot_b[lane][cycle] = {1'b0, x0_copy[XC]};
        end else if (GROUP == G_CORR) begin
          slot_a[lane][cycle] = {1'b0, x0_copy[XC]};
          slot_b[lane][cycle] = error_copy[EC];
        end else if (GROUP == G_UR) begin
          slot_a[lane][cycle] = dn_copy[DN][35:18];
          slot_b[lane][cycle] = {1'b0, recip_copy[RC]};
        end else if (GROUP == G_UI) begin
          slot_a[lane][cycle] = dn_copy[DN][17:0];
          slot_b[lane][cycle] = {1'b0, recip_copy[RC]};
          slot_negate[lane][cycle] = 1'b1;
        end else if (GROUP == G_VV) begin
          slot_a[lane][cycle] = {2'b00, noise};
          slot_b[lane][cycle] = {1'b0, recip_copy[RC]};
        end else if (GROUP >= G_W) begin
          // u adj(h) + v h^H, one real output per group
          slot_b[lane][cycle] = 18'(signed'(h_copy[weight_entry(W, TERM)][H]));
          case (TERM)
            0: begin
              slot_a[lane][cycle] = u_copy[UC][53:36];
              slot_negate[lane][cycle] = MINUS;
            end
            1: begin
              slot_a[lane][cycle] = u_copy[UC][35:18];
              slot_negate[lane][cycle] = IMAG ? MINUS : !MINUS;
            end
            default: begin
              slot_a[lane][cycle] = u_copy[UC][17:0];
              slot_negate[lane][cycle] = IMAG;
            end
          endcase
        end
      end
    end
  end

  // lanes: operand select, booth tree and carry-save accumulator in one
  // cycle; the sum is resolved where a stage reads it
  logic signed [42:0] lane_value [LANES];
  logic [42:0] e2_aligned;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int WIDTH = (lane < WIDE) ? WIDE_WIDTH : NARROW_WIDTH;
    localparam int MULTIPLIER_WIDTH = (lane < WIDE) ? 18 : 12;

    logic signed [17:0] select_a;
    logic signed [17:0] select_b;
    logic select_negate;
    logic select_first;
    logic select_base;
    logic [WIDTH-1:0] acc_sum;
    logic [WIDTH-1:0] acc_carry;
    logic [WIDTH-1:0] next_sum;
    logic [WIDTH-1:0] next_carry;
    logic [WIDTH-1:0] resolved;

    always_comb begin
      select_a = '0;
      select_b = '0;
      select_negate = 1'b0;
      select_first = 1'b0;
      select_base = 1'b0;
      for (int cycle = 0; cycle < II; cycle++) begin
        if (phase == 4'(cycle)) begin
          select_a = slot_a[lane][cycle];
          select_b = slot_b[lane][cycle];
          select_negate = slot_negate[lane][cycle];
          select_first = slot_first[lane][cycle];
          select_base = slot_base[lane][cycle];
        end
      end
    end

    inv_mult #(
      .MULTIPLIER_WIDTH(MULTIPLIER_WIDTH),
      .WIDTH(WIDTH)
    ) u_mult (
      .multiplicand(select_a),
      .multiplier(select_b[MULTIPLIER_WIDTH-1:0]),
      .negate(select_negate),
      .acc_sum(select_first ? (select_base ? WIDTH'(e2_aligned) : '0) : acc_sum),
      .acc_carry(select_first ? '0 : acc_carry),
      .sum(next_sum),
      .carry(next_carry)
    );

    always_ff @(posedge core_clk) begin
      acc_sum <= next_sum;
      acc_carry <= next_carry;
    end

    assign resolved = acc_sum + acc_carry;
    assign lane_value[lane] = 43'(signed'(resolved));
  end

  // round A sums, collected as their groups finish
  typedef int phase_table_t [16];

  // per phase: -1 no group of the sum finishes, 0 the first ones finish,
  // 1 later ones finish
  function automatic phase_table_t collect_table(int sum);
    phase_table_t table_value;
    int first;
    first = 1 << 20;
    for (int p = 0; p < 16; p++) begin
      table_value[p] = -1;
    end
    for (int g = G_DRE; g < GROUPS; g++) begin
      if (group_sum(g) == sum && DONE_OF[g] < first) begin
        first = DONE_OF[g];
      end
    end
    for (int g = G_DRE; g < GROUPS; g++) begin
      if (group_sum(g) == sum) begin
        table_value[phase_of(DONE_OF[g])] = (DONE_OF[g] == first) ? 0 : 1;
      end
    end
    return table_value;
  endfunction

  logic [25:0] collected [3];

  for (genvar s = 0; s < 3; s++) begin : g_collect
    localparam phase_table_t COLLECT = collect_table(s);
    logic [25:0] total [II];

    for (genvar p = 0; p < II; p++) begin : g_phase
      logic [25:0] partial [GROUPS - G_DRE + 1];

      assign partial[0] = (COLLECT[p] == 0) ? ((s == 2) ? 26'(noise) : '0) : collected[s];
      for (genvar g = G_DRE; g < GROUPS; g++) begin : g_group
        if (group_sum(g) == s && phase_of(DONE_OF[g]) == p) begin : g_add
          assign partial[g - G_DRE + 1] = partial[g - G_DRE] + lane_value[LANE_OF[g]][25:0];
        end else begin : g_pass
          assign partial[g - G_DRE + 1] = partial[g - G_DRE];
        end
      end
      assign total[p] = partial[GROUPS - G_DRE];
    end

    always_ff @(posedge core_clk) begin
      for (int p = 0; p < II; p++) begin
        if (phase == 4'(p) && COLLECT[p] >= 0) begin
          collected[s] <= total[p];
        end
      end
    end
  end

  localparam int PHASE_DONE_E2 = phase_of(DONE_E2);
  localparam int PHASE_DONE_UI = phase_of(DONE_UI);
  localparam int PHASE_DONE_UR = phase_of(DONE_UR);
  localparam int PHASE_DONE_VV = phase_of(DONE_VV);
  localparam int PHASE_OFF_A1 = phase_of(OFF_A1);
  localparam int PHASE_OFF_B2 = phase_of(OFF_B2);
  localparam int PHASE_OFF_B3 = phase_of(OFF_B3);
  localparam int PHASE_OFF_C1 = phase_of(OFF_C1);
  localparam int PHASE_OFF_D1 = phase_of(OFF_D1);
  localparam int PHASE_OFF_DEN = phase_of(OFF_DEN);
  localparam int PHASE_OFF_E1 = phase_of(OFF_E1);

  // round A post: determinant and power normalised to 18 bits
  function automatic logic [5:0] bit_length(logic [42:0] value);
    logic [5:0] length;
    length = '0;
    for (int i = 0; i < 43; i++) begin
      if (value[i]) begin
        length = 6'(i + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [4:0] excess(logic [42:0] magnitude);
    logic [5:0] length;
    length = bit_length(magnitude);
    return (length > 6'd17) ? 5'(length - 6'd17) : 5'd0;
  endfunction

  always_ff @(posedge phase_clk[PHASE_OFF_A1]) begin
    logic signed [25:0] d_re;
    logic signed [25:0] d_im;
    logic [25:0] magnitude;
    logic [3:0] shift_d;
    logic [3:0] shift_q;
    d_re = collected[0];
    d_im = collected[1];
    magnitude = (d_re[25] ? ~d_re : d_re) | (d_im[25] ? ~d_im : d_im);
    shift_d = 4'(excess(43'(magnitude)));
    shift_q = 4'(excess(43'(collected[2])));
    dn_re <= 18'(d_re >>> shift_d);
    dn_im <= 18'(d_im >>> shift_d);
    qn <= 17'(collected[2] >> shift_q);
    k <= shift_d;
    kq <= shift_q;
  end

  // round B post: denominator, leading one, mantissa and seed
  logic [42:0] denominator;
  logic [16:0] seed_rom [128];

  for (genvar i = 0; i < 128; i++) begin : g_seed
    assign seed_rom[i] = 17'((64'd1 << 33) / (64'd65536 + 64'd512 * 64'(i) + 64'd256));
  end

  always_ff @(posedge phase_clk[PHASE_DONE_E2]) begin
    logic [5:0] double_k;
    logic [5:0] shift_q;
    logic [42:0] e2;
    double_k = {1'b0, k_copy[copy_of(OFF_A1, DONE_E2)][7:4], 1'b0};
    shift_q = {2'b00, k_copy[copy_of(OFF_A1, DONE_E2)][3:0]};
    e2 = 43'(lane_value[group_lane(G_E2)][33:0]);
    if (shift_q >= double_k) begin
      e2_aligned <= e2 << (shift_q - double_k);
    end else begin
      e2_aligned <= e2 >> (double_k - shift_q);
    end
  end

  always_ff @(posedge phase_clk[PHASE_OFF_DEN]) begin
    denominator <= lane_value[group_lane(G_E1)];
  end

  always_ff @(posedge phase_clk[PHASE_OFF_B2]) begin
    logic [5:0] position;
    position = bit_length(denominator) - 6'd1;
    if (position >= 6'd16) begin
      m <= 17'(denominator >> (position - 6'd16));
    end else begin
      m <= 17'(denominator << (6'd16 - position));
    end
    lead <= position;
    zero <= denominator == '0;
  end

  always_ff @(posedge phase_clk[PHASE_OFF_B3]) begin
    x0 <= seed_rom[m[15:9]];
  end

  // round C and D posts, Newton step on the seed
  always_ff @(posedge phase_clk[PHASE_OFF_C1]) begin
    logic signed [35:0] difference;
    difference = (36'sd1 <<< 33) - $signed({1'b0, lane_value[group_lane(G_Y)][34:0]});
    error <= 18'(difference >>> 9);
  end

  always_ff @(posedge phase_clk[PHASE_OFF_D1]) begin
    logic signed [18:0] refined;
    refined = $signed({2'b00, x0_copy[copy_of(OFF_B3, OFF_D1)]}) + 19'($signed(lane_value[group_lane(G_CORR)][34:0]) >>> 24);
    if (lead_copy[copy_of(OFF_B2, OFF_D1)][0]) begin
      recip <= '0;
    end else if (refined > 19'sd131071) begin
      recip <= 17'h1ffff;
    end else begin
      recip <= refined[16:0];
    end
  end

  // round E post: u and v normalised to 18 bits, output shift
  logic signed [35:0] ur;
  logic signed [35:0] ui;
  logic [33:0] va;

  always_ff @(posedge phase_clk[PHASE_DONE_UR]) begin
    ur <= lane_value[group_lane(G_UR)][35:0];
  end

  always_ff @(posedge phase_clk[PHASE_DONE_UI]) begin
    ui <= lane_value[group_lane(G_UI)][35:0];
  end

  always_ff @(posedge phase_clk[PHASE_DONE_VV]) begin
    va <= lane_value[group_lane(G_VV)][33:0] >> k_copy[copy_of(OFF_A1, DONE_VV)][7:4];
  end

  always_ff @(posedge phase_clk[PHASE_OFF_E1]) begin
    logic [35:0] magnitude;
    logic [4:0] j;
    logic signed [8:0] total;
    magnitude = (ur[35] ? ~ur : ur) | (ui[35] ? ~ui : ui) | 36'(va);
    j = excess(43'(magnitude));
    un_re <= 18'(ur >>> j);
    un_im <= 18'(ui >>> j);
    vn <= 18'(va >> j);
    total = 9'sd29 + $signed({3'b000, lead_copy[copy_of(OFF_B2, OFF_E1)][6:1]})
      + $signed({5'b00000, k_copy[copy_of(OFF_A1, OFF_E1)][7:4]}) - $signed({4'b0000, j})
      - $signed({4'b0000, wt_shift});
    if (total < 9'sd0) begin
      shift <= 6'd0;
    end else if (total > 9'sd43) begin
      shift <= 6'd43;
    end else begin
      shift <= total[5:0];
    end
  end

  // round F: each weight sum is resolved in its group's last cycle, then
  // rounded half up and saturated in the next one
  logic [11:0] lane_round [LANES];

  // per phase, the copy of the shift that a weight finishing on the lane uses
  function automatic phase_table_t shift_table(int lane);
    phase_table_t table_value;
    for (int p = 0; p < 16; p++) begin
      table_value[p] = -1;
    end
    for (int w = 0; w < 8; w++) begin
      if (LANE_OF[G_W + w] == lane) begin
        table_value[phase_of(DONE_OF[G_W + w] + 1)] = copy_of(OFF_E1, DONE_OF[G_W + w] + 1);
      end
    end
    return table_value;
  endfunction

  function automatic bit rounds(int lane);
    for (int w = 0; w < 8; w++) begin
      if (LANE_OF[G_W + w] == lane) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_round
    if (rounds(lane)) begin : g_rounding
      localparam phase_table_t SHIFT_AT = shift_table(lane);
      logic signed [30:0] weight_sum;
      logic [5:0] lane_shift;
      logic signed [43:0] halved;
      logic fits;
      logic signed [14:0] rounded;

      always_ff @(posedge core_clk) begin
        weight_sum <= lane_value[lane][30:0];
      end

      always_comb begin
        lane_shift = shift_copy[0];
        for (int p = 0; p < II; p++) begin
          if (SHIFT_AT[p] >= 0 && phase == 4'(p)) begin
            lane_shift = shift_copy[SHIFT_AT[p]];
          end
        end
        halved = (44'(weight_sum) <<< 13) >>> lane_shift;
        // only a value within 14 bits can round to a 12-bit one
        fits = &halved[43:13] || !(|halved[43:13]);
        rounded = (15'(signed'(halved[13:0])) + 15'sd1) >>> 1;
        if (!fits) begin
          lane_round[lane] = halved[43] ? 12'h800 : 12'h7ff;
        end else if (rounded > 15'sd2047) begin
          lane_round[lane] = 12'h7ff;
        end else if (rounded < -15'sd2048) begin
          lane_round[lane] = 12'h800;
        end else begin
          lane_round[lane] = rounded[11:0];
        end
      end
    end else begin : g_no_rounding
      assign lane_round[lane] = '0;
    end
  end

  // result queue, written one weight at a time into the entry being filled
  logic [RESULT_INDEX-1:0] result_read;
  logic [RESULT_INDEX-1:0] result_write;
  logic [QUEUE-1:0][95:0] result_entry;
  logic result_push;
  logic [8:0] written;

  for (genvar w = 0; w < 8; w++) begin : g_weight
    localparam int DONE_PHASE = phase_of(group_done(G_W + w) + 1);
    localparam int LANE = group_lane(G_W + w);

    for (genvar e = 0; e < QUEUE; e++) begin : g_entry
      logic [11:0] value;

      always_ff @(posedge phase_clk[DONE_PHASE]) begin
        if (QUEUE == 1 || result_write == RESULT_INDEX'(e)) begin
          value <= lane_round[LANE];
        end
      end

      assign result_entry[e][12*w +: 12] = value;
    end
  end

  assign result_push = run && phase == 4'(phase_of(OFF_PUSH)) && valid[copy_of(-1, OFF_PUSH)];
  assign wt_req = result_count != 5'd0;
  assign write_now = wt_req && wt_gnt;
  assign wt_addr = written[7:0];
  assign wt_wdata = result_entry[(QUEUE == 1) ? 0 : result_read];
  assign last_write = write_now && written == 9'(BINS - 1);

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      result_read <= '0;
      result_write <= '0;
      result_count <= '0;
    end else begin
      if (result_push) begin
        result_write <= (result_write == RESULT_INDEX'(QUEUE - 1)) ? '0 : result_write + RESULT_INDEX'(1);
      end
      if (write_now) begin
        result_read <= (result_read == RESULT_INDEX'(QUEUE - 1)) ? '0 : result_read + RESULT_INDEX'(1);
      end
      result_count <= result_count + 5'(result_push) - 5'(write_now);
    end
  end

  always_ff @(posedge queue_clk) begin
    if (!rst_n || pass_start) begin
      written <= '0;
    end else if (write_now) begin
      written <= written + 9'd1;
    end
  end

endmodule
