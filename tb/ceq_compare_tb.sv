module ceq_compare_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEATS = 384;
  localparam int CHANNELS = 128;
  localparam int PATHS = 12;
  localparam int LANES = 4;
  localparam int BIST_EDGES = 8202;
  localparam int SHOWN = 20;

  // inputs, the same for both designs

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] s_axis_sample_tdata = '0;
  logic        s_axis_sample_tvalid = 1'b0;
  logic        s_axis_sample_tuser = 1'b0;
  logic [15:0] s_axis_noise_tdata = '0;
  logic        s_axis_noise_tvalid = 1'b0;
  logic        s_axis_noise_tuser = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic        bist_mode = 1'b0;
  logic        bist_start = 1'b0;

  // outputs of the current RTL and of release 3.0

  wire [95:0] design_tdata;
  wire        design_tvalid;
  wire        design_tuser;
  wire [7:0]  design_ring_data;
  wire        design_ring_valid;
  wire [7:0]  design_scan_out;
  wire        design_bist_done;
  wire        design_bist_fail;

  wire [95:0] release_tdata;
  wire        release_tvalid;
  wire        release_tuser;
  wire [7:0]  release_ring_data;
  wire        release_ring_valid;
  wire [7:0]  release_scan_out;
  wire        release_bist_done;
  wire        release_bist_fail;

  gusty_ceq dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .s_axis_sample_tdata  (s_axis_sample_tdata),
    .s_axis_sample_tvalid (s_axis_sample_tvalid),
    .s_axis_sample_tuser  (s_axis_sample_tuser),
    .s_axis_noise_tdata   (s_axis_noise_tdata),
    .s_axis_noise_tvalid  (s_axis_noise_tvalid),
    .s_axis_noise_tuser   (s_axis_noise_tuser),
    .m_axis_eq_tdata      (design_tdata),
    .m_axis_eq_tvalid     (design_tvalid),
    .m_axis_eq_tuser      (design_tuser),
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .ring_in_data         (ring_in_data),
    .ring_in_valid        (ring_in_valid),
    .ring_out_data        (design_ring_data),
    .ring_out_valid       (design_ring_valid),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (design_scan_out),
    .bist_mode            (bist_mode),
    .bist_start           (bist_start),
    .bist_done            (design_bist_done),
    .bist_fail            (design_bist_fail)
  );

  r30_gusty_ceq reference (
    .clk                  (clk),
    .rst_n                (rst_n),
    .s_axis_sample_tdata  (s_axis_sample_tdata),
    .s_axis_sample_tvalid (s_axis_sample_tvalid),
    .s_axis_sample_tuser  (s_axis_sample_tuser),
    .s_axis_noise_tdata   (s_axis_noise_tdata),
    .s_axis_noise_tvalid  (s_axis_noise_tvalid),
    .s_axis_noise_tuser   (s_axis_noise_tuser),
    .m_axis_eq_tdata      (release_tdata),
    .m_axis_eq_tvalid     (release_tvalid),
    .m_axis_eq_tuser      (release_tuser),
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .ring_in_data         (ring_in_data),
    .ring_in_valid        (ring_in_valid),
    .ring_out_data        (release_ring_data),
    .ring_out_valid       (release_ring_valid),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (release_scan_out),
    .bist_mode            (bist_mode),
    .bist_start           (bist_start),
    .bist_done            (release_bist_done),
    .bist_fail            (release_bist_fail)
  );

  // clocks

  real period_ns = 7.5;

  initial begin
    real high;
    real low;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.5;
    high = $floor(period_ns * 500.0) / 1000.0;
    low = period_ns - high;
    forever begin
      #(high) clk = 1'b1;
      #(low) clk = 1'b0;
    end
  end

  // At 7.5 ns the ring clock's edges fall in only three phases of clk, so each seed starts the ring clock at a phase
  // of its own. The phase stays 0.1 ns or more away from every clk edge at that period, so that no edge of one clock
  // meets an edge of the other in the same time step.
  real ring_phase_ns = 3.1;

  initial begin
    int run_seed;
    logic [31:0] h;
    if (!$value$plusargs("seed=%d", run_seed)) run_seed = 1;
    h = 32'(run_seed) * 32'h9E37_79B9;
    h ^= h >> 15;
    h *= 32'h2C1B_3C6D;
    h ^= h >> 12;
    ring_phase_ns = 1.25 * real'(h[4:0]) + 0.1 + 0.01 * real'(h[15:8] % 106);
    #(ring_phase_ns);
    forever begin
      #20 ring_clk = 1'b1;
      #20 ring_clk = 1'b0;
    end
  end

  // random numbers

  logic [31:0] rng = 32'h2545_F491;

  function automatic logic [31:0] rand32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int below(int n);
    return int'(rand32() % n);
  endfunction

  function automatic int between(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // comparison

  longint  cycle = 0;
  longint  ring_cycle = 0;
  bit      comparing = 1'b0;
  realtime compare_from = 0.0;
  longint  compared_cycles = 0;
  longint  compared_ring_cycles = 0;
  longint  mismatches = 0;
  longint  mismatch_bits = 0;
  string   mismatch_ports[$];
  string   mismatch_list = "";

  function automatic void port(string name, logic [95:0] design_value, logic [95:0] release_value, int width,
                               string clock_name, ref bit differs);
    logic [95:0] mask;
    mask = (96'd1 << width) - 96'd1;
    if (width == 96) mask = '1;
    if ((design_value & mask) !== (release_value & mask)) begin
      differs = 1'b1;
      for (int i = 0; i < width; i++) if (design_value[i] !== release_value[i]) mismatch_bits++;
      if (mismatch_ports.find(listed) with (listed == name).size() == 0) begin
        mismatch_ports.push_back(name);
        mismatch_list = mismatch_list == "" ? name : {mismatch_list, " ", name};
      end
      if (mismatches < SHOWN)
        $display("MISMATCH at %0.3f ns, %s falling edge, clk cycle %0d, port %s: design 0x%0h, release 3.0 0x%0h",
                 $realtime, clock_name, cycle, name, design_value & mask, release_value & mask);
    end
  endfunction

  function automatic void compare_ports(string clock_name);
    bit differs;
    differs = 1'b0;
    port("m_axis_eq_tdata", design_tdata, release_tdata, 96, clock_name, differs);
    port("m_axis_eq_tvalid", 96'(design_tvalid), 96'(release_tvalid), 1, clock_name, differs);
    port("m_axis_eq_tuser", 96'(design_tuser), 96'(release_tuser), 1, clock_name, differs);
    port("ring_out_data", 96'(design_ring_data), 96'(release_ring_data), 8, clock_name, differs);
    port("ring_out_valid", 96'(design_ring_valid), 96'(release_ring_valid), 1, clock_name, differs);
    port("scan_out", 96'(design_scan_out), 96'(release_scan_out), 8, clock_name, differs);
    port("bist_done", 96'(design_bist_done), 96'(release_bist_done), 1, clock_name, differs);
    port("bist_fail", 96'(design_bist_fail), 96'(release_bist_fail), 1, clock_name, differs);
    if (differs) begin
      mismatches++;
      if (mismatches == SHOWN) $display("MISMATCH: further mismatches counted, not shown");
    end
  endfunction

  // events seen in release 3.0, which stands for the function

  longint handovers = 0;
  longint rephase_jobs = 0;
  longint bypasses = 0;
  longint frame_errors = 0;
  longint noise_errors = 0;
  longint config_changes = 0;
  longint overflows = 0;
  longint bist_completed = 0;
  longint output_beats = 0;
  bit     release_done_q = 1'b0;

  // events made by the stimulus
  int core_resets = 0;
  int ring_resets = 0;
  int both_resets = 0;
  int bist_runs = 0;
  int bist_abandoned = 0;
  int ring_writes = 0;
  int early_starts = 0;
  int late_starts = 0;
  int missing_starts = 0;
  int noise_faults = 0;

  // applied tables as release 3.0 writes them, to tell a bypass that brings a new coefficient
  logic [31:0] applied[LANES][512];
  logic        read_valid[LANES];
  logic [8:0]  read_addr[LANES];
  longint      new_bypasses = 0;

  function automatic void count_events();
    if (reference.u_engine.accept === 1'b1) begin
      if (reference.u_engine.in_rephase === 1'b1) rephase_jobs++;
      else handovers++;
    end
    read_valid[0] = reference.g_lane[0].u_lane.in_valid;
    read_valid[1] = reference.g_lane[1].u_lane.in_valid;
    read_valid[2] = reference.g_lane[2].u_lane.in_valid;
    read_valid[3] = reference.g_lane[3].u_lane.in_valid;
    read_addr[0] = reference.g_lane[0].u_lane.in_addr;
    read_addr[1] = reference.g_lane[1].u_lane.in_addr;
    read_addr[2] = reference.g_lane[2].u_lane.in_addr;
    read_addr[3] = reference.g_lane[3].u_lane.in_addr;
    for (int k = 0; k < LANES; k++)
      if (reference.u_engine.app_we[k] === 1'b1) begin
        logic [8:0]  addr;
        logic [31:0] word;
        addr = reference.u_engine.app_addr[9 * k +: 9];
        word = reference.u_engine.app_din[32 * k +: 32];
        if (read_valid[k] === 1'b1 && read_addr[k] === addr) begin
          bypasses++;
          if (word !== applied[k][addr]) new_bypasses++;
        end
        applied[k][addr] = word;
      end
    if (reference.u_aligner.frame_error === 1'b1) frame_errors++;
    if (reference.u_aligner.noise_error === 1'b1) noise_errors++;
    if (reference.u_aligner.load === 1'b1) config_changes++;
    if (reference.u_engine.queue_overflow === 1'b1) overflows++;
    if (release_tvalid === 1'b1) output_beats++;
    if (release_bist_done === 1'b1 && !release_done_q) bist_completed++;
    release_done_q = release_bist_done === 1'b1;
  endfunction

  // core side stimulus

  typedef struct {
    bit          valid;
    bit          tuser;
    logic [63:0] data;
    bit          nvalid;
    bit          ntuser;
    logic [15:0] ndata;
  } slot_t;

  slot_t  plan[longint];
  bit     rst_level = 1'b0;
  bit     bist_mode_level = 1'b0;
  bit     bist_start_level = 1'b0;

  function automatic void drive();
    slot_t sl;
    sl = '{default: '0};
    if (plan.exists(cycle)) begin
      sl = plan[cycle];
      plan.delete(cycle);
    end

    rst_n = rst_level;
    bist_mode = bist_mode_level;
    bist_start = bist_start_level;

    // Data and frame start are random while their valid is low, so that a design that takes them then differs.
    s_axis_sample_tvalid = sl.valid;
    s_axis_sample_tuser = sl.valid ? sl.tuser : chance(10);
    s_axis_sample_tdata = sl.valid ? sl.data : {rand32(), rand32()};
    s_axis_noise_tvalid = sl.nvalid;
    s_axis_noise_tuser = sl.nvalid ? sl.ntuser : chance(10);
    s_axis_noise_tdata = sl.nvalid ? sl.ndata : rand32();
    scan_in = rand32();
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      cycle++;
      if (comparing) begin
        compare_ports("clk");
        compared_cycles++;
        count_events();
      end
      drive();
    end
  end

  task automatic wait_cycle(longint n);
    while (cycle < n) @(negedge clk);
  endtask

  // samples through a cable factor per path, from full-scale noise

  logic [31:0] cable[PATHS];
  longint      cursor = 0;
  longint      noise_last = -1;

  function automatic longint sx8(logic [7:0] v);
    return longint'($signed(v));
  endfunction

  function automatic longint sx16(logic [15:0] v);
    return longint'($signed(v));
  endfunction

  function automatic longint clamp(longint v, int bits);
    longint top;
    top = (longint'(1) <<< (bits - 1)) - 1;
    if (v > top) return top;
    if (v < -top - 1) return -top - 1;
    return v;
  endfunction

  function automatic logic [15:0] path_sample(int p, logic [15:0] n);
    longint nr;
    longint ni;
    longint kr;
    longint ki;
    longint xr;
    longint xi;
    nr = sx8(n[7:0]);
    ni = sx8(n[15:8]);
    kr = sx16(cable[p][15:0]);
    ki = sx16(cable[p][31:16]);
    xr = clamp((nr * kr - ni * ki + 8192) >>> 14, 8);
    xi = clamp((nr * ki + ni * kr + 8192) >>> 14, 8);
    return {xi[7:0], xr[7:0]};
  endfunction

  function automatic void new_cables();
    real pi;
    pi = 3.141592653589793;
    for (int p = 0; p < PATHS; p++) begin
      real magnitude;
      real angle;
      longint re;
      longint im;
      magnitude = 0.3 + 0.8 * real'(below(1000)) / 1000.0;
      angle = 2.0 * pi * real'(below(3600)) / 3600.0;
      re = longint'($floor(16384.0 * magnitude * $cos(angle) + 0.5));
      im = longint'($floor(16384.0 * magnitude * $sin(angle) + 0.5));
      cable[p] = {im[15:0], re[15:0]};
    end
  endfunction

  typedef struct {
    int beats;
    bit tuser;
    int gap_pct;
    int lead;
    bit noise;
    int noise_skip;
    int noise_stray;
    bit noise_untagged;
    int noise_late;
    bit raw;
  } frame_t;

  function automatic frame_t clean_frame();
    frame_t o;
    o.beats = BEATS;
    o.tuser = 1'b1;
    o.gap_pct = 0;
    o.lead = 3;
    o.noise = 1'b1;
    o.noise_skip = -1;
    o.noise_stray = -1;
    o.noise_untagged = 1'b0;
    o.noise_late = -1;
    o.raw = 1'b0;
    return o;
  endfunction

  function automatic void put_beat(longint t, bit u, logic [63:0] d);
    slot_t sl;
    sl = '{default: '0};
    if (plan.exists(t)) sl = plan[t];
    sl.valid = 1'b1;
    sl.tuser = u;
    sl.data = d;
    plan[t] = sl;
  endfunction

  function automatic void put_noise(longint t, bit u, logic [15:0] d);
    slot_t sl;
    sl = '{default: '0};
    if (plan.exists(t)) sl = plan[t];
    sl.nvalid = 1'b1;
    sl.ntuser = u;
    sl.ndata = d;
    plan[t] = sl;
  endfunction

  function automatic void build_frame(frame_t o);
    longint at[$];
    logic [15:0] noise[CHANNELS];
    foreach (noise[c]) noise[c] = rand32();
    for (int b = 0; b < o.beats; b++) begin
      logic [63:0] d;
      while (o.gap_pct > 0 && below(100) < o.gap_pct) cursor++;
      for (int k = 0; k < LANES; k++) d[16 * k +: 16] = path_sample(4 * ((b % BEATS) % 3) + k, noise[(b % BEATS) / 3]);
      if (o.raw) d = {rand32(), rand32()};
      put_beat(cursor, b == 0 && o.tuser, d);
      at.push_back(cursor);
      cursor++;
    end
    if (o.noise)
      for (int c = 0; c < CHANNELS && 3 * c < o.beats; c++) begin
        longint t;
        if (c == o.noise_skip) continue;
        t = at[3 * c] - o.lead;
        if (c == o.noise_late) t = at[3 * c] + between(1, 4);
        if (t <= noise_last) t = noise_last + 1;
        if (t <= cycle) t = cycle + 1;
        put_noise(t, (c == 0 && !o.noise_untagged) || c == o.noise_stray, noise[c]);
        noise_last = t;
      end
  endfunction

  // a beat with tuser in every cycle, so that the first cycle that a design accepts carries an access
  function automatic void build_barrage(longint from, longint stop);
    for (longint t = from; t < stop; t++) put_beat(t, 1'b1, {rand32(), rand32()});
    if (cursor < stop) cursor = stop;
  endfunction

  // Release 3.0 writes an applied entry 23 or 24 cycles after the lane read it for the beat that handed it over. A
  // frame cut short at full rate after about that many beats therefore has the next frame read the same entries in
  // the cycles of their writes, so the early frame starts are drawn partly from that range.
  int bypass_low = 23;
  int bypass_high = 24;

  function automatic frame_t faulty_frame(int gap_pct);
    frame_t o;
    o = clean_frame();
    o.gap_pct = gap_pct;
    o.lead = between(0, 8);
    case (below(8))
      0, 1: begin
        o.beats = chance(60) ? between(bypass_low, bypass_high) : between(1, BEATS - 1);
        early_starts++;
      end
      2: begin
        o.beats = between(BEATS + 1, BEATS + 6);
        late_starts++;
      end
      3: begin
        o.tuser = 1'b0;
        missing_starts++;
      end
      4: begin
        case (below(4))
          0: o.noise_skip = below(CHANNELS);
          1: o.noise_stray = between(1, CHANNELS - 1);
          2: o.noise_untagged = 1'b1;
          default: o.noise_late = below(CHANNELS);
        endcase
        noise_faults++;
      end
      5: begin
        o.lead = between(27, 60);
        noise_faults++;
      end
      6: o.raw = 1'b1;
      default: ;
    endcase
    return o;
  endfunction

  task automatic next_frame(frame_t o);
    while (cursor > cycle + 200) @(negedge clk);
    if (cursor < cycle + 80) cursor = cycle + 80;
    build_frame(o);
  endtask

  task automatic traffic();
    forever begin
      frame_t o;
      int n;
      case (below(10))
        0, 1, 2, 3, 4: begin
          // Peak workload: full rate, full-scale noise, every window handed over. New cables move the loop away
          // from lock, so that its updates change the coefficients by more than the output's resolution.
          // A frame cut short in the first sweeps after new cables has the lane read entries whose update is large.
          int cut_at;
          cut_at = -1;
          if (chance(40)) begin
            new_cables();
            if (chance(50)) cut_at = between(9, 16);
          end
          n = between(24, 48);
          o = clean_frame();
          o.lead = between(0, 6);
          for (int i = 0; i < n; i++) begin
            frame_t cut;
            cut = o;
            if (i == cut_at) begin
              cut.beats = between(bypass_low, bypass_high);
              early_starts++;
            end
            next_frame(cut);
          end
          if (chance(60)) begin
            o.beats = chance(70) ? between(bypass_low, bypass_high) : between(1, BEATS - 1);
            early_starts++;
            next_frame(o);
          end
        end
        5, 6: begin
          n = between(8, 24);
          o = clean_frame();
          o.gap_pct = between(1, 40);
          o.lead = between(0, 6);
          repeat (n) next_frame(o);
        end
        7, 8: begin
          int gap_pct;
          n = between(8, 24);
          gap_pct = chance(50) ? 0 : between(1, 15);
          repeat (n) begin
            o = clean_frame();
            o.gap_pct = gap_pct;
            if (chance(35)) o = faulty_frame(gap_pct);
            next_frame(o);
          end
        end
        default: begin
          while (cursor > cycle) @(negedge clk);
          cursor = cycle + between(50, 3000);
          if (chance(30)) build_barrage(cursor, cursor + between(20, 200));
        end
      endcase
    end
  endtask

  // ring side

  typedef struct {
    bit         valid;
    logic [7:0] data;
  } ring_slot_t;

  ring_slot_t ring_plan[$];
  bit         ring_rst_level = 1'b0;
  bit         ring_released = 1'b0;

  initial begin
    forever begin
      ring_slot_t sl;
      @(negedge ring_clk);
      ring_cycle++;
      if (comparing) begin
        compare_ports("ring_clk");
        compared_ring_cycles++;
      end
      sl = '{default: '0};
      if (ring_plan.size() > 0) sl = ring_plan.pop_front();
      ring_rst_n = ring_rst_level;
      ring_in_valid = sl.valid;
      ring_in_data = sl.valid ? sl.data : 8'(rand32());
    end
  end

  task automatic ring_send(logic [7:0] bytes[$]);
    foreach (bytes[i]) ring_plan.push_back('{1'b1, bytes[i]});
  endtask

  task automatic ring_gap(int n);
    repeat (n) ring_plan.push_back('{1'b0, 8'h00});
  endtask

  function automatic logic [15:0] loop_value(bit hold);
    logic [3:0] m;
    logic [3:0] mu;
    int draw;
    draw = below(100);
    m = draw < 80 ? 4'd0 : draw < 92 ? 4'd1 : 4'(between(2, 15));
    mu = chance(80) ? 4'(between(0, 6)) : 4'(below(16));
    return {7'(rand32()), hold, m, mu};
  endfunction

  task automatic ring_write(logic [7:0] addr, logic [15:0] value);
    ring_send('{8'h40, addr, value[15:8], value[7:0]});
    ring_writes++;
  endtask

  function automatic logic [7:0] any_address();
    case (below(6))
      0: return 8'h00;
      1: return 8'h01;
      2: return 8'h02;
      3: return 8'h03;
      4: return 8'h10 + 8'(below(PATHS));
      default: return 8'(rand32());
    endcase
  endfunction

  task automatic ring_traffic();
    forever begin
      int draw;
      wait (ring_plan.size() == 0);
      if (ring_released) begin
        ring_released = 1'b0;
        if (chance(85)) begin
          ring_gap(between(1, 20));
          ring_write(8'h01, loop_value(1'b0) & 16'hFF0F);
        end
        continue;
      end
      ring_gap(chance(70) ? between(1, 30) : between(30, 400));
      draw = below(100);
      if (draw < 30) ring_send('{8'h80, any_address(), 8'(rand32()), 8'(rand32())});
      else if (draw < 34) ring_write(8'h01, loop_value(chance(15)));
      else if (draw < 36) ring_write(8'h10 + 8'(below(PATHS)), chance(50) ? 16'(between(-600, 600)) : 16'(rand32()));
      else if (draw < 40) ring_write(8'h02, chance(80) ? 16'h0001 : 16'(rand32()));
      else if (draw < 44) ring_write(chance(50) ? 8'h00 : chance(50) ? 8'h03 : 8'(between(4, 15)), 16'(rand32()));
      else if (draw < 60) ring_send('{{chance(50) ? 2'b01 : 2'b10, 6'(between(1, 63))}, any_address(),
                                      8'(rand32()), 8'(rand32())});
      else if (draw < 70) ring_send('{{chance(50) ? 2'b11 : 2'b00, 6'(rand32())}, 8'(rand32()), 8'(rand32()),
                                      8'(rand32())});
      else if (draw < 78) begin
        // a packet cut short writes nothing
        logic [7:0] bytes[$];
        bytes = '{8'h40, 8'h01, 8'h00, 8'h00};
        if (chance(50)) bytes = '{8'h40, 8'h10 + 8'(below(PATHS)), 8'(rand32()), 8'(rand32())};
        if (chance(30)) bytes[0] = 8'h80;
        bytes = bytes[0:between(0, 2)];
        ring_send(bytes);
      end
      else if (draw < 88) begin
        // packets back to back
        ring_send('{8'h80, any_address(), 8'h00, 8'h00});
        ring_send('{{2'b01, 6'(between(0, 2))}, 8'h01, 8'h00, 8'(between(0, 255)) & 8'h0F});
        ring_send('{8'h80, 8'h03, 8'h00, 8'h00});
      end
      else ring_send('{8'h80, 8'h03, 8'h00, 8'h00});
    end
  endtask

  // resets and the memory test at random times

  localparam int ACT_CORE = 0;
  localparam int ACT_RING = 1;
  localparam int ACT_BOTH = 2;
  localparam int ACT_BIST_DONE = 3;
  localparam int ACT_BIST_ABANDON = 4;
  localparam int ACT_BIST_IN_RESET = 5;
  localparam int ACT_BIST_IGNORED = 6;
  localparam int ACTIONS = 7;

  task automatic core_reset(int length);
    rst_level = 1'b0;
    wait_cycle(cycle + length);
    rst_level = 1'b1;
    if (chance(30)) build_barrage(cycle + between(495, 515), cycle + between(520, 700));
  endtask

  task automatic ring_reset(int length);
    @(negedge ring_clk);
    ring_rst_level = 1'b0;
    repeat (length) @(negedge ring_clk);
    ring_rst_level = 1'b1;
    @(negedge ring_clk);
    ring_released = 1'b1;
  endtask

  task automatic start_bist(output longint started);
    bist_mode_level = 1'b1;
    wait_cycle(cycle + between(3, 40));
    bist_start_level = 1'b1;
    started = cycle;
    wait_cycle(cycle + between(1, 20));
    bist_start_level = 1'b0;
    bist_runs++;
  endtask

  task automatic restart_attempt(longint limit);
    if (chance(30) && limit > cycle) begin
      wait_cycle(cycle + below(int'(limit - cycle) + 1));
      bist_start_level = 1'b1;
      wait_cycle(cycle + between(1, 5));
      bist_start_level = 1'b0;
    end
  endtask

  task automatic act(int action);
    longint started;
    case (action)
      ACT_CORE: begin
        core_reset(chance(50) ? 4 : between(5, 12));
        core_resets++;
      end
      ACT_RING: begin
        ring_reset(chance(50) ? 4 : between(5, 8));
        ring_resets++;
      end
      ACT_BOTH: begin
        // core and ring in either order, each held at least for its minimum
        longint released;
        fork
          begin
            wait_cycle(cycle + below(12));
            rst_level = 1'b0;
            wait_cycle(cycle + between(22, 40));
            rst_level = 1'b1;
          end
          begin
            wait_cycle(cycle + below(12));
            ring_reset(between(4, 6));
          end
        join
        both_resets++;
      end
      ACT_BIST_DONE: begin
        start_bist(started);
        restart_attempt(started + 6000);
        while (release_bist_done !== 1'b1 && cycle < started + BIST_EDGES + 100) @(negedge clk);
        wait_cycle(cycle + below(300));
        bist_mode_level = 1'b0;
      end
      ACT_BIST_ABANDON: begin
        start_bist(started);
        restart_attempt(started + 100);
        wait_cycle(started + between(20, BIST_EDGES - 2));
        bist_mode_level = 1'b0;
        bist_abandoned++;
      end
      ACT_BIST_IN_RESET: begin
        // bist_mode falls around the release of a core reset, seen or not by the synchronizer
        longint release_at;
        start_bist(started);
        wait_cycle(cycle + between(20, 3000));
        rst_level = 1'b0;
        wait_cycle(cycle + between(4, 8));
        release_at = cycle + 1;
        fork
          begin
            rst_level = 1'b1;
          end
          begin
            wait_cycle(release_at + between(-3, 6));
            bist_mode_level = 1'b0;
          end
        join
        core_resets++;
        if (bist_mode_level) begin
          wait_cycle(cycle + between(20, 2000));
          bist_mode_level = 1'b0;
        end
      end
      default: begin
        // ignored with bist_mode low
        bist_start_level = 1'b1;
        wait_cycle(cycle + between(1, 10));
        bist_start_level = 1'b0;
      end
    endcase
  endtask

  longint total_cycles = 200000;

  task automatic control();
    int due[$];
    due = '{ACT_CORE, ACT_RING, ACT_BOTH, ACT_BIST_DONE, ACT_BIST_ABANDON};
    due.shuffle();
    wait_cycle(cycle + between(12000, 20000));
    while (cycle < total_cycles - 12000) begin
      int action;
      if (due.size() > 0) action = due.pop_front();
      else action = below(ACTIONS);
      act(action);
      wait_cycle(cycle + between(6000, 20000));
    end
  endtask

  // run

  int seed = 1;

  initial begin
    string zero[$];
    string counts;
    bit    pass;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", total_cycles)) total_cycles = 200000;
    void'($value$plusargs("bypass_low=%d", bypass_low));
    void'($value$plusargs("bypass_high=%d", bypass_high));
    rng = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (rng == 0) rng = 1;
    repeat (4) void'(rand32());
    new_cables();

    // both resets from time 0, the ring released first and the loop let go, as the control software does
    fork
      ring_traffic();
    join_none
    repeat (6) @(negedge ring_clk);
    ring_rst_level = 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_write(8'h01, 16'h0002);
    for (int p = 0; p < PATHS; p++) if (chance(50)) ring_write(8'h10 + 8'(p), 16'(between(-300, 300)));
    wait (ring_plan.size() == 0);
    @(negedge clk);

    // The comparison starts at the falling edge of clk at which rst_n is first released, and covers every later
    // falling edge of clk and of ring_clk to the end of the run.
    comparing = 1'b1;
    compare_from = $realtime;
    rst_level = 1'b1;
    cursor = cycle + between(100, 700);
    fork
      traffic();
      control();
    join_none
    wait_cycle(total_cycles);

    if (output_beats == 0) zero.push_back("output beats");
    if (handovers == 0) zero.push_back("hand-overs");
    if (new_bypasses == 0) zero.push_back("bypasses with a new coefficient");
    if (frame_errors == 0) zero.push_back("frame errors");
    if (noise_errors == 0) zero.push_back("noise errors");
    if (core_resets == 0) zero.push_back("core resets");
    if (ring_resets == 0) zero.push_back("ring resets");
    if (both_resets == 0) zero.push_back("both resets");
    if (bist_completed == 0) zero.push_back("memory tests completed");
    if (bist_abandoned == 0) zero.push_back("memory tests abandoned");
    if (config_changes == 0) zero.push_back("configuration changes");
    pass = mismatches == 0 && zero.size() == 0;

    counts = $sformatf({"output beats %0d, hand-overs %0d (%0.1f sweeps), rephase jobs %0d, bypasses %0d (%0d with a new coefficient), frame errors %0d ",
                        "(early %0d, late %0d, missing %0d), noise errors %0d (%0d faults), core resets %0d, ",
                        "ring resets %0d, both %0d, memory tests %0d (%0d completed, %0d abandoned), ",
                        "configuration changes %0d (%0d ring writes), queue overflows %0d"},
                       output_beats, handovers, real'(handovers) / real'(LANES * BEATS), rephase_jobs, bypasses, new_bypasses, frame_errors,
                       early_starts, late_starts, missing_starts, noise_errors, noise_faults, core_resets,
                       ring_resets, both_resets, bist_runs, bist_completed, bist_abandoned, config_changes,
                       ring_writes, overflows);
    $display("compare seed %0d: %0d cycles compared (%0d ring cycles) from %0.3f ns at %0.3f ns a cycle, ring_clk phase %0.2f ns, %0d mismatches%s; %s: %s",
             seed, compared_cycles, compared_ring_cycles, compare_from, period_ns, ring_phase_ns, mismatches,
             mismatches > 0 ? $sformatf(" (%0d bits, ports %s)", mismatch_bits, mismatch_list) : "",
             counts, pass ? "PASS" : "FAIL");
    foreach (zero[i]) $display("compare seed %0d: no %s", seed, zero[i]);
    if (!pass) $error("comparison failed");
    $finish;
  end

endmodule
