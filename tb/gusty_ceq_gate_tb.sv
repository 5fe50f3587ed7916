module gusty_ceq_gate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ceq_ref_pkg::*;

  localparam int EV_RESET = 0;
  localparam int EV_INIT = 1;
  localparam int EV_BIST_ON = 2;
  localparam int EV_BIST_OFF = 3;

  localparam int INIT_EDGES = 515;
  localparam int BIST_EDGES = 8202;
  localparam int BIST_BOUND = 8224;
  localparam int BIST_EXIT_SLACK = 150;

  // ports

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] s_axis_sample_tdata = '0;
  logic        s_axis_sample_tvalid = 1'b0;
  logic        s_axis_sample_tuser = 1'b0;
  logic [15:0] s_axis_noise_tdata = '0;
  logic        s_axis_noise_tvalid = 1'b0;
  logic        s_axis_noise_tuser = 1'b0;
  wire  [95:0] m_axis_eq_tdata;
  wire         m_axis_eq_tvalid;
  wire         m_axis_eq_tuser;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic        bist_mode = 1'b0;
  logic        bist_start = 1'b0;
  wire         bist_done;
  wire         bist_fail;

  gusty_ceq dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .s_axis_sample_tdata  (s_axis_sample_tdata),
    .s_axis_sample_tvalid (s_axis_sample_tvalid),
    .s_axis_sample_tuser  (s_axis_sample_tuser),
    .s_axis_noise_tdata   (s_axis_noise_tdata),
    .s_axis_noise_tvalid  (s_axis_noise_tvalid),
    .s_axis_noise_tuser   (s_axis_noise_tuser),
    .m_axis_eq_tdata      (m_axis_eq_tdata),
    .m_axis_eq_tvalid     (m_axis_eq_tvalid),
    .m_axis_eq_tuser      (m_axis_eq_tuser),
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .ring_in_data         (ring_in_data),
    .ring_in_valid        (ring_in_valid),
    .ring_out_data        (ring_out_data),
    .ring_out_valid       (ring_out_valid),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .bist_mode            (bist_mode),
    .bist_start           (bist_start),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail)
  );

  // run control

  string test_name = "boundary";
  int    seed = 1;
  int    errors = 0;
  bit    finished = 0;
  real   period_ns = 8.333;
  real   ring_phase_ns = 3.1;

  function automatic void read_plusargs();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    ring_phase_ns = 1.7 + 4.9 * (seed % 8);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("BENCH ERROR at %0.3f ns: %s", $realtime, text);
    if (errors == 30) $display("BENCH ERROR: further errors not shown");
  endfunction

  function automatic logic [31:0] mix(logic [31:0] x);
    x ^= x >> 16;
    x *= 32'h7FEB_352D;
    x ^= x >> 15;
    x *= 32'h846C_A68B;
    x ^= x >> 16;
    return x;
  endfunction

  logic [31:0] rng = 32'h1;

  function automatic int below(int n);
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return int'(rng % n);
  endfunction

  // clocks

  initial begin
    real high;
    read_plusargs();
    high = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high) clk = 1'b1;
      #(period_ns - high) clk = 1'b0;
    end
  end

  // the ring clock's phase against clk moves with the seed, so runs meet the handshake at other points
  initial begin
    read_plusargs();
    #(ring_phase_ns);
    forever begin
      #20 ring_clk = 1'b1;
      #20 ring_clk = 1'b0;
    end
  end

  // core side

  typedef struct {
    bit          valid;
    bit          tuser;
    logic [63:0] data;
    bit          nvalid;
    bit          ntuser;
    logic [15:0] ndata;
  } slot_t;

  typedef struct {
    longint cycle;
    int     kind;
    longint lo;
    longint hi;
  } event_t;

  longint      cycle = 0;
  longint      edges = 0;
  slot_t       plan[longint];
  bit          rst_level = 1'b0;
  bit          bist_mode_level = 1'b0;
  bit          bist_start_level = 1'b0;
  bit          checking = 1'b0;
  longint      optional_until = -1;
  beat_t       in_flight[$];
  event_t      events[$];
  ceq_model    cands[$];
  longint      expected_out[$];
  int          latency_min = 1000;
  int          latency_max = -1;
  longint      beats_out = 0;
  logic [95:0] held_data = '0;
  logic        held_user = 1'b0;
  int          forks = 0;
  longint      done_edge = -1;
  bit          done_seen = 1'b0;
  longint      start_edge = -1;

  always @(posedge clk) edges++;

  function automatic bit lanes_match(expect_t e, logic [95:0] d);
    for (int k = 0; k < 4; k++) begin
      bit hit;
      hit = d[24 * k +: 24] === e.y[24 * k +: 24];
      for (int i = 0; i < e.others[k]; i++) if (d[24 * k +: 24] === e.other[k][i]) hit = 1;
      if (!hit) return 0;
    end
    return 1;
  endfunction

  function automatic bit agrees(expect_t e, beat_t s, logic v, logic u, logic [95:0] d);
    if (!checking) return 1;
    if (!e.out) return v === 1'b0;
    if (v !== 1'b1) return s.optional && v === 1'b0;
    return u === e.tuser && lanes_match(e, d);
  endfunction

  function automatic void report_beat(expect_t e, beat_t s, logic v, logic u, logic [95:0] d);
    string text;
    text = $sformatf("output in cycle %0d for the beat of cycle %0d (frame %0d, beat %0d): expected %s, seen valid %b tuser %b",
                     cycle, s.cycle, e.frame, e.beat, e.out ? $sformatf("a beat with tuser %0d", e.tuser) : "no beat", v, u);
    if (e.out && v === 1'b1)
      for (int k = 0; k < 4; k++)
        if (d[24 * k +: 24] !== e.y[24 * k +: 24])
          text = {text, $sformatf("; lane %0d expected (%0d,%0d) seen (%0d,%0d)", k,
                                  $signed(e.y[24 * k +: 12]), $signed(e.y[24 * k + 12 +: 12]),
                                  $signed(d[24 * k +: 12]), $signed(d[24 * k + 12 +: 12]))};
    fail(text);
  endfunction

  // Step every candidate model through the beat. A sweep boundary within 1 us of a configuration
  // change forks a candidate for each set that the boundary may apply, and the output prunes them.
  function automatic void check_beat(beat_t s, bit hint, logic v, logic u, logic [95:0] d);
    ceq_model kept[$];
    ceq_model stepped[$];
    expect_t  first;
    bit       have_first;
    have_first = 0;
    foreach (cands[i]) begin
      cfg_t options[$];
      if (cands[i].boundary_next(s, hint)) options_at(s.time_ns, options);
      else options.push_back(cands[i].cfg);
      if (options.size() > 1) forks++;
      foreach (options[j]) begin
        ceq_model m;
        expect_t e;
        m = (j == options.size() - 1) ? cands[i] : cands[i].clone();
        m.step(s, hint, options[j], e);
        if (!have_first) begin
          first = e;
          have_first = 1;
        end
        stepped.push_back(m);
        if (agrees(e, s, v, u, d)) kept.push_back(m);
      end
    end
    if (kept.size() == 0) begin
      report_beat(first, s, v, u, d);
      kept.push_back(stepped[0]);
    end
    if (kept.size() > 1 && first.out && first.beat == 0) begin
      ceq_model unique_set[$];
      foreach (kept[i]) begin
        bit seen;
        seen = 0;
        foreach (unique_set[j]) if (unique_set[j].same_as(kept[i])) seen = 1;
        if (!seen) unique_set.push_back(kept[i]);
      end
      kept = unique_set;
    end
    while (kept.size() > 8) void'(kept.pop_back());
    cands = kept;
    if (first.out && (v === 1'b1 || !s.optional)) expected_out.push_back(s.cycle);
  endfunction

  function automatic void apply_event(event_t ev);
    foreach (cands[i])
      case (ev.kind)
        EV_RESET: cands[i].core_reset();
        EV_INIT: cands[i].open_window(ev.lo, ev.hi);
        EV_BIST_ON: cands[i].restart();
        default: begin
          cands[i].restart();
          cands[i].open_window(ev.lo, ev.hi);
        end
      endcase
  endfunction

  function automatic void observe();
    logic v;
    logic u;
    logic [95:0] d;
    if (bist_done === 1'b1 && !done_seen) done_edge = edges;
    done_seen = bist_done === 1'b1;
    v = m_axis_eq_tvalid;
    u = m_axis_eq_tuser;
    d = m_axis_eq_tdata;
    if (checking) begin
      if ($isunknown(v)) fail("m_axis_eq_tvalid is unknown");
      else if (v === 1'b0 && (d !== held_data || u !== held_user))
        fail($sformatf("output moved while tvalid was low in cycle %0d", cycle));
      else if (v === 1'b1) begin
        held_data = d;
        held_user = u;
      end
    end

    while (in_flight.size() > 0 && in_flight[0].cycle <= cycle - 7) begin
      beat_t s;
      s = in_flight.pop_front();
      check_beat(s, s.cycle == cycle - 7 ? v === 1'b1 : 1'b0, v, u, d);
      while (events.size() > 0 && events[0].cycle <= s.cycle) apply_event(events.pop_front());
    end

    if (checking && v === 1'b1) begin
      if (expected_out.size() == 0) fail($sformatf("output beat in cycle %0d with no accepted input beat", cycle));
      else begin
        int latency;
        latency = int'(cycle - expected_out.pop_front());
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if (latency != 7) fail($sformatf("lane latency of %0d cycles in cycle %0d", latency, cycle));
      end
      beats_out++;
    end
    while (expected_out.size() > 0 && expected_out[0] < cycle - 7) begin
      fail($sformatf("beat of cycle %0d never appeared at the output", expected_out[0]));
      void'(expected_out.pop_front());
    end
  endfunction

  function automatic void drive();
    slot_t sl;
    beat_t b;
    sl = '{default: '0};
    if (plan.exists(cycle)) begin
      sl = plan[cycle];
      plan.delete(cycle);
    end

    if (rst_level != rst_n) begin
      if (!rst_level) begin
        foreach (in_flight[i]) in_flight[i].killed = 1;
        events.push_back('{cycle, EV_RESET, 0, 0});
        held_data = '0;
        held_user = 1'b0;
      end else begin
        events.push_back('{cycle, EV_INIT, cycle + INIT_EDGES, cycle + INIT_EDGES});
      end
      rst_n = rst_level;
    end
    if (bist_mode_level != bist_mode) begin
      if (bist_mode_level) begin
        foreach (in_flight[i]) in_flight[i].optional = 1;
        optional_until = cycle + 5;
        events.push_back('{cycle + 5, EV_BIST_ON, 0, 0});
      end else begin
        events.push_back('{cycle, EV_BIST_OFF, cycle + 512, cycle + 512 + BIST_EXIT_SLACK});
      end
      bist_mode = bist_mode_level;
    end
    if (bist_start_level && !bist_start) start_edge = edges + 1;
    bist_start = bist_start_level;

    s_axis_sample_tvalid = sl.valid;
    s_axis_sample_tuser = sl.tuser;
    if (sl.valid) s_axis_sample_tdata = sl.data;
    s_axis_noise_tvalid = sl.nvalid;
    s_axis_noise_tuser = sl.ntuser;
    if (sl.nvalid) s_axis_noise_tdata = sl.ndata;

    b.cycle = cycle;
    b.time_ns = $realtime;
    b.valid = sl.valid;
    b.tuser = sl.tuser;
    b.data = sl.data;
    b.nvalid = sl.nvalid;
    b.ntuser = sl.ntuser;
    b.ndata = sl.ndata;
    b.killed = !rst_level;
    b.optional = cycle <= optional_until;
    in_flight.push_back(b);
  endfunction

  initial begin
    ceq_model first;
    first = new();
    cands.push_back(first);
    forever begin
      @(negedge clk);
      cycle++;
      if (cycle == 3) checking = 1'b1;
      observe();
      drive();
    end
  end

  task automatic wait_cycle(longint n);
    while (cycle < n) @(posedge clk);
  endtask

  // stimulus

  real         cable_magnitude = 0.5;
  real         cable_spin = 0.0;
  logic [31:0] noise_key = 32'h1357_9BDF;
  int          source_frame = 0;
  longint      cursor = 0;
  longint      noise_last = -1;
  longint      frame_at[$];

  typedef struct {
    int beats;
    bit tuser;
    int gap_pct;
    int lead;
  } frame_t;

  function automatic frame_t plain();
    return '{beats: BEATS, tuser: 1'b1, gap_pct: 0, lead: 6};
  endfunction

  function automatic logic [31:0] polar(real magnitude, real degrees);
    real angle;
    angle = 3.141592653589793 * degrees / 180.0;
    return cplx(longint'($floor(16384.0 * magnitude * $cos(angle) + 0.5)),
                longint'($floor(16384.0 * magnitude * $sin(angle) + 0.5)));
  endfunction

  // path p sees the noise through a cable that turns by cable_spin degrees a frame
  function automatic logic [15:0] path_sample(int p, logic [15:0] n, int frame);
    logic [31:0] k;
    longint nr;
    longint ni;
    longint xr;
    longint xi;
    k = polar(cable_magnitude, 30.0 * p + 15.0 + cable_spin * frame);
    nr = sx8(n[7:0]);
    ni = sx8(n[15:8]);
    xr = sat(rnd(nr * sx16(k[15:0]) - ni * sx16(k[31:16]), 14), 8);
    xi = sat(rnd(nr * sx16(k[31:16]) + ni * sx16(k[15:0]), 14), 8);
    return {xi[7:0], xr[7:0]};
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
    for (int c = 0; c < CHANNELS; c++) noise[c] = mix(noise_key ^ (source_frame * 32'd131) ^ (c * 32'h9E37_79B9));
    frame_at.push_back(cursor);
    for (int b = 0; b < o.beats; b++) begin
      logic [63:0] d;
      while (o.gap_pct > 0 && below(100) < o.gap_pct) cursor++;
      for (int k = 0; k < LANES; k++) d[16 * k +: 16] = path_sample(4 * ((b % BEATS) % 3) + k, noise[(b % BEATS) / 3], source_frame);
      put_beat(cursor, b == 0 && o.tuser, d);
      at.push_back(cursor);
      cursor++;
    end
    for (int c = 0; c < CHANNELS && 3 * c < o.beats; c++) begin
      longint t;
      t = at[3 * c] - o.lead;
      if (t <= noise_last) t = noise_last + 1;
      put_noise(t, c == 0, noise[c]);
      noise_last = t;
    end
    source_frame++;
  endfunction

  function automatic void build_frames(int n, frame_t o);
    repeat (n) build_frame(o);
  endfunction

  // a frame start in every cycle, so that the first cycle in which the block can accept a beat carries one
  function automatic void build_barrage(longint from, longint stop);
    logic [63:0] d;
    for (longint t = from; t < stop; t++) begin
      d = {mix(32'(t)), mix(32'(t) ^ 32'hA5A5_0F0F)};
      put_beat(t, 1'b1, d);
    end
    cursor = stop + 30;
    noise_last = cursor - 20;
  endfunction

  function automatic realtime time_of(longint c);
    return $realtime + real'(c - cycle) * period_ns;
  endfunction

  task automatic wait_frame(int f, int beats = 0);
    wait_cycle(frame_at[f] + beats);
  endtask

  task automatic wait_until(realtime t);
    if (t > $realtime) #(t - $realtime);
  endtask

  // ring side

  typedef struct {
    bit          valid;
    logic [7:0]  data;
  } ring_slot_t;

  ring_slot_t  ring_plan[$];
  bit          ring_rst_level = 1'b0;
  int          ring_since_release = -1;
  bit          ring_checking = 1'b0;
  bit          expect_valid = 1'b0;
  logic [7:0]  expect_data = '0;
  bit          expect_known = 1'b1;
  int          capture_byte = 0;
  int          byte_index = 0;
  bit          skipping = 1'b0;
  logic [1:0]  packet_op = '0;
  bit          packet_here = 1'b0;
  logic [7:0]  packet_addr = '0;
  logic [7:0]  packet_high = '0;
  logic [15:0] packet_value = '0;
  logic [15:0] read_value = '0;
  logic [8:0]  reg_loop = 9'h102;
  logic [15:0] reg_delay[PATHS];
  int          clears = 0;
  longint      ring_cycle = 0;

  function automatic cfg_t ring_cfg();
    cfg_t c;
    c.mu = reg_loop[3:0];
    c.m = reg_loop[7:4];
    c.hold = reg_loop[8];
    for (int p = 0; p < PATHS; p++) c.delay[16 * p +: 16] = reg_delay[p];
    return c;
  endfunction

  function automatic void ring_defaults();
    reg_loop = 9'h102;
    foreach (reg_delay[p]) reg_delay[p] = '0;
  endfunction

  function automatic logic [15:0] reg_value(logic [7:0] addr);
    if (addr == 8'h00) return 16'hCE24;
    if (addr == 8'h01) return {7'd0, reg_loop};
    if (addr >= 8'h10 && addr < 8'h10 + PATHS) return reg_delay[addr - 8'h10];
    return '0;
  endfunction

  function automatic void reg_write(logic [7:0] addr, logic [15:0] value);
    if (addr == 8'h01) begin
      reg_loop = {value[8], value[7:4] > 4'd13 ? 4'd13 : value[7:4], value[3:0]};
      history_add($realtime + 20.0, ring_cfg());
    end else if (addr == 8'h02 && value[0]) begin
      clears++;
    end else if (addr >= 8'h10 && addr < 8'h10 + PATHS) begin
      reg_delay[addr - 8'h10] = value;
      history_add($realtime + 20.0, ring_cfg());
    end
  endfunction

  // what the node must send one ring cycle after this byte
  function automatic void ring_expect(ring_slot_t sl, bit active);
    logic [7:0] b;
    expect_valid = 1'b0;
    expect_known = 1'b1;
    capture_byte = 0;
    if (!sl.valid) skipping = 1'b0;
    if (!active || !sl.valid || skipping) begin
      if (!active && sl.valid) skipping = 1'b1;
      byte_index = 0;
      return;
    end
    b = sl.data;
    expect_valid = 1'b1;
    expect_data = b;
    case (byte_index)
      0: begin
        packet_op = b[7:6];
        packet_here = (b[7:6] == 2'b01 || b[7:6] == 2'b10) && b[5:0] == 6'd0;
        if (b[7:6] == 2'b01 || b[7:6] == 2'b10) expect_data = packet_here ? 8'hC0 : {b[7:6], b[5:0] - 6'd1};
      end
      1: packet_addr = b;
      2: begin
        packet_high = b;
        if (packet_here && packet_op == 2'b10) begin
          packet_value = reg_value(packet_addr);
          expect_known = packet_addr != 8'h03;
          expect_data = packet_value[15:8];
          capture_byte = 2;
        end
      end
      default: begin
        if (packet_here && packet_op == 2'b10) begin
          expect_data = packet_value[7:0];
          expect_known = packet_addr != 8'h03;
          capture_byte = 3;
        end else if (packet_here && packet_op == 2'b01) begin
          reg_write(packet_addr, {packet_high, b});
        end
      end
    endcase
    byte_index = (byte_index + 1) % 4;
  endfunction

  initial begin
    ring_defaults();
    history_clear(cfg_ring_reset());
    forever begin
      ring_slot_t sl;
      @(negedge ring_clk);
      ring_cycle++;
      if (ring_checking) begin
        if (ring_out_valid !== expect_valid)
          fail($sformatf("ring_out_valid %b, expected %b in ring cycle %0d", ring_out_valid, expect_valid, ring_cycle));
        else if (expect_valid && expect_known && ring_out_data !== expect_data)
          fail($sformatf("ring_out_data 0x%02h, expected 0x%02h in ring cycle %0d", ring_out_data, expect_data, ring_cycle));
        if (capture_byte == 2) read_value[15:8] = ring_out_data;
        if (capture_byte == 3) read_value[7:0] = ring_out_data;
      end

      sl = '{default: '0};
      if (ring_plan.size() > 0) sl = ring_plan.pop_front();
      if (ring_rst_level != ring_rst_n) begin
        if (!ring_rst_level) begin
          ring_defaults();
          ring_since_release = -1;
        end else begin
          ring_since_release = 0;
          history_add($realtime, ring_cfg());
        end
        ring_rst_n = ring_rst_level;
      end else if (ring_since_release >= 0 && ring_since_release < 1000) begin
        ring_since_release++;
      end
      ring_in_valid = sl.valid;
      ring_in_data = sl.data;
      ring_expect(sl, ring_rst_level && ring_since_release >= 2);
    end
  end

  // levels change at a rising edge, so the ring process applies them at the following falling edge
  task automatic ring_cycles(int n);
    repeat (n) @(posedge ring_clk);
  endtask

  task automatic ring_send(logic [7:0] bytes[$]);
    foreach (bytes[i]) ring_plan.push_back('{1'b1, bytes[i]});
  endtask

  task automatic ring_gap(int n);
    repeat (n) ring_plan.push_back('{1'b0, 8'h00});
  endtask

  task automatic ring_drain();
    while (ring_plan.size() > 0) @(posedge ring_clk);
    ring_cycles(3);
  endtask

  function automatic void queue_write(int addr, logic [15:0] value);
    ring_plan.push_back('{1'b1, 8'h40});
    ring_plan.push_back('{1'b1, 8'(addr)});
    ring_plan.push_back('{1'b1, value[15:8]});
    ring_plan.push_back('{1'b1, value[7:0]});
  endfunction

  function automatic void queue_read(int addr);
    ring_plan.push_back('{1'b1, 8'h80});
    ring_plan.push_back('{1'b1, 8'(addr)});
    ring_plan.push_back('{1'b1, 8'h00});
    ring_plan.push_back('{1'b1, 8'h00});
  endfunction

  task automatic ring_write(int addr, logic [15:0] value);
    queue_write(addr, value);
    ring_gap(1);
    ring_drain();
  endtask

  task automatic ring_check(int addr, logic [15:0] expected, string what);
    queue_read(addr);
    ring_gap(1);
    ring_drain();
    if (read_value !== expected)
      fail($sformatf("%s: register 0x%02h read 0x%04h, expected 0x%04h", what, addr, read_value, expected));
  endtask

  // every register of the map and two unlisted addresses, against the bench's copy
  task automatic check_all_registers(string what);
    logic [7:0] addrs[$];
    addrs = '{8'h00, 8'h01, 8'h02, 8'h04, 8'h1C};
    for (int p = 0; p < PATHS; p++) addrs.push_back(8'h10 + p);
    foreach (addrs[i]) ring_check(addrs[i], reg_value(addrs[i]), what);
  endtask

  task automatic write_delays(logic [15:0] delays[PATHS]);
    foreach (delays[p]) queue_write(8'h10 + p, delays[p]);
    ring_gap(1);
    ring_drain();
  endtask

  // STATUS: [5] locked, [4] bist_mode, [3] queue_overflow, [2] noise_error, [1] frame_error, [0] init_busy
  task automatic check_status(logic [5:0] mask, logic [5:0] expected, string what);
    queue_read(8'h03);
    ring_gap(1);
    ring_drain();
    if (read_value[15:6] !== '0 || (read_value[5:0] & mask) !== (expected & mask))
      fail($sformatf("%s: STATUS 0x%04h, expected 0x%02h under mask 0x%02h", what, read_value, expected, mask));
  endtask

  task automatic clear_sticky();
    ring_write(8'h02, 16'h0001);
    foreach (cands[i]) begin
      cands[i].frame_error = 0;
      cands[i].noise_error = 0;
    end
  endtask

  // resets at their minimum lengths

  longint release_cycle = 0;

  task automatic core_reset_pulse();
    rst_level = 1'b0;
    wait_cycle(cycle + 4);
    rst_level = 1'b1;
    release_cycle = cycle + 1;
  endtask

  task automatic ring_reset_pulse();
    @(posedge ring_clk);
    ring_rst_level = 1'b0;
    ring_cycles(4);
    ring_rst_level = 1'b1;
  endtask

  task automatic boot(logic [15:0] loop_value, logic [15:0] delays[PATHS]);
    ring_cycles(4);
    ring_rst_level = 1'b1;
    ring_gap(2);
    ring_checking = 1'b1;
    ring_check(8'h00, 16'hCE24, "ID after both resets");
    if (loop_value != 16'h0102) ring_write(8'h01, loop_value);
    write_delays(delays);
    wait_cycle(cycle + 4);
    rst_level = 1'b1;
    release_cycle = cycle + 1;
    cursor = release_cycle + INIT_EDGES + 200;
    noise_last = cursor - 20;
  endtask

  function automatic void ramp_delays(int step, output logic [15:0] delays[PATHS]);
    foreach (delays[p]) delays[p] = 16'(step * (p + 1) + 41 * p);
  endfunction

  task automatic end_test();
    wait_cycle(cursor + 40);
    ring_cycles(6);
    check_status(6'h0E, {2'b00, 1'b0, cands[0].noise_error, cands[0].frame_error, 1'b0}, "end of run, sticky bits");
    if (latency_max >= 0) begin
      $display("FIGURE lane_latency_cycles %0d", latency_min);
      $display("FIGURE lane_latency_cycles %0d", latency_max);
    end
    $display("run %s: %0d beats out, %0d updates, %0d rephase jobs, %0d sweeps of 1536 updates, %0d frame errors, %0d noise errors, %0d forks, %0d candidate(s)",
             test_name, beats_out, cands[0].update_jobs, cands[0].rephase_jobs, cands[0].sweeps_checked,
             cands[0].frame_errors, cands[0].noise_errors, forks, cands.size());
  endtask

  // runs

  // Configuration writes received 1.6 us, 600 ns, 120 ns and 40 ns ahead of a sweep boundary, 40 ns
  // after one, and a run of back-to-back writes across one. Each boundary may take the set only
  // whole, once, and no later than the boundary after it.
  task automatic test_boundary();
    logic [15:0] delays[PATHS];
    int boundary[6];
    real offset[6];
    cable_spin = 3.0;
    ramp_delays(173, delays);
    boot(16'h0001, delays);
    build_frames(120, plain());
    boundary = '{16, 32, 48, 64, 80, 96};
    offset = '{-1600.0, -600.0, -120.0, -40.0, 40.0, -700.0};
    foreach (boundary[i]) begin
      // four ring cycles from queueing to byte 3, one more to its capture
      wait_frame(boundary[i] - 2);
      wait_until(time_of(frame_at[boundary[i]]) + offset[i] - 200.0);
      @(posedge ring_clk);
      case (i)
        0: queue_write(8'h13, 16'h3A71);
        1: queue_write(8'h15, 16'hC20F);
        2: queue_write(8'h01, 16'h0002);
        3: queue_write(8'h17, 16'h0B55);
        4: queue_write(8'h19, 16'hF00D);
        default: begin
          ramp_delays(-389, delays);
          queue_write(8'h01, 16'h0001);
          foreach (delays[p]) queue_write(8'h10 + p, delays[p]);
        end
      endcase
      ring_gap(1);
      ring_drain();
      $display("boundary: last write received %0.0f ns from the boundary of frame %0d, %0d set(s) still possible",
               history_time[history_time.size() - 1] - time_of(frame_at[boundary[i]]), boundary[i], cands.size());
    end
    wait_cycle(cursor);
    check_all_registers("boundary: read-back after the writes");
    if (cands[0].sweeps_checked < 3) fail($sformatf("boundary: only %0d sweeps updated every entry", cands[0].sweeps_checked));
  endtask

  // a long stretch at full rate with the cable turning, so that every hand-over moves its coefficient;
  // then m = 1, where each entry ends one window in two sweeps
  task automatic test_sweep();
    logic [15:0] delays[PATHS];
    int jobs;
    cable_spin = 4.0;
    ramp_delays(67, delays);
    boot(16'h0001, delays);
    build_frames(96, plain());
    wait_frame(58);
    if (cands[0].sweeps_checked < 5)
      fail($sformatf("sweep: %0d sweeps updated every entry exactly once, expected 5", cands[0].sweeps_checked));
    if (cands[0].sweep_faults != 0) fail(cands[0].fault_text);
    ring_write(8'h01, 16'h0011);
    wait_frame(64, 20);
    if (cands[0].cfg.m != 4'd1) fail("sweep: LOOP.m = 1 not taken at the boundary of frame 64");
    jobs = cands[0].update_jobs;
    wait_frame(90);
    if (cands[0].update_jobs - jobs != LANES * BEATS)
      fail($sformatf("sweep: %0d updates in frames 64 to 89 with m = 1, expected %0d", cands[0].update_jobs - jobs, LANES * BEATS));
  endtask

  // beats with random gaps, so the gated enables toggle in every pattern, and writes in between
  task automatic test_gaps();
    logic [15:0] delays[PATHS];
    frame_t o;
    cable_spin = 2.5;
    ramp_delays(-211, delays);
    boot(16'h0002, delays);
    o = plain();
    o.gap_pct = 30;
    o.lead = 3;
    build_frames(12, o);
    o.gap_pct = 8;
    o.lead = 8;
    build_frames(20, o);
    o.gap_pct = 50;
    build_frames(8, o);
    wait_frame(19);
    ring_write(8'h14, 16'h1234);
    wait_frame(27);
    ring_write(8'h01, 16'h0003);
  endtask

  // early, late and missing frame starts next to configuration changes and status clears
  task automatic test_framing();
    logic [15:0] delays[PATHS];
    frame_t o;
    frame_t e;
    cable_spin = 2.0;
    ramp_delays(59, delays);
    boot(16'h0001, delays);
    o = plain();

    // frame 15 cut short, so an early frame start opens frame 16, a boundary
    build_frames(15, o);
    e = o;
    e.beats = 150;
    build_frame(e);
    build_frames(8, o);
    // frame 24 runs six beats long, and the next frame start locks again as frame 25
    e = o;
    e.beats = 390;
    build_frame(e);
    build_frames(7, o);
    // the frame after 31 has no frame start, and the next frame start opens 32, again a boundary
    e = o;
    e.tuser = 1'b0;
    build_frame(e);
    build_frames(20, o);

    wait_frame(14, 40);
    ring_write(8'h16, 16'h4242);
    wait_frame(15, 105);
    ring_write(8'h01, 16'h0002);
    wait_frame(17);
    check_status(6'h02, 6'h02, "framing: frame_error after the early frame start");
    clear_sticky();
    #1us;
    check_status(6'h02, 6'h00, "framing: frame_error 1 us after the first clear");

    wait_frame(24, 200);
    ring_write(8'h18, 16'h0777);
    wait_frame(27);
    check_status(6'h02, 6'h02, "framing: frame_error after the late frame start");

    // the ring reset returns the clear toggle to its reset value, which clears nothing
    ring_reset_pulse();
    ring_gap(2);
    #2us;
    check_status(6'h02, 6'h02, "framing: frame_error after a ring reset with the clear toggle set");
    ring_write(8'h01, 16'h0001);
    write_delays(delays);
    clear_sticky();
    #1us;
    check_status(6'h02, 6'h00, "framing: frame_error 1 us after the clear that followed the ring reset");

    wait_frame(34);
    check_status(6'h02, 6'h02, "framing: frame_error after the missing frame start");
    clear_sticky();
    #1us;
    check_status(6'h02, 6'h00, "framing: frame_error 1 us after the third clear");
    wait_frame(35);
    ring_write(8'h12, 16'h0100);
    #3us;
    check_status(6'h02, 6'h00, "framing: frame_error some copies after the third clear");
  endtask

  // core reset alone at its minimum length in mid-traffic, once at a boundary's first beat, with
  // the ring written just before it and during the pass, and an access in the first cycle after the pass
  task automatic test_reset_core();
    logic [15:0] delays[PATHS];
    frame_t e;
    longint at;
    cable_spin = 3.0;
    ramp_delays(97, delays);
    boot(16'h0001, delays);
    build_frames(6, plain());
    e = plain();
    e.beats = 200;
    build_frame(e);
    build_frames(6, plain());

    // after the barrage of frame starts, frame_at[k] holds frame 8 + k
    for (int i = 0; i < 3; i++) begin
      at = i == 1 ? frame_at[8] : frame_at[10] + below(384);
      wait_cycle(at - 60);
      ring_write(8'h10 + i, 16'(16'h5A00 + 16'h0777 * i));
      wait_cycle(at);
      core_reset_pulse();
      plan.delete();
      frame_at.delete();
      build_barrage(release_cycle + INIT_EDGES - 8, release_cycle + INIT_EDGES + 8);
      build_frames(i == 2 ? 24 : 12, plain());
      #1us;
      check_status(6'h27, 6'h01, "reset_core: during the initialization pass");
      ring_write(8'h01, 16'(16'h0001 + i));
      check_all_registers("reset_core: ring registers across a core reset");
    end
  endtask

  // both resets at their minimum lengths: together, ring released first, core released first
  task automatic test_reset_both();
    logic [15:0] delays[PATHS];
    cable_spin = 3.0;
    ramp_delays(301, delays);
    boot(16'h0003, delays);
    build_frames(12, plain());

    for (int i = 0; i < 3; i++) begin
      wait_frame(9, below(384));
      @(posedge ring_clk);
      case (i)
        0: begin
          rst_level = 1'b0;
          ring_rst_level = 1'b0;
          ring_cycles(4);
          ring_rst_level = 1'b1;
          ring_gap(2);
          rst_level = 1'b1;
          release_cycle = cycle + 1;
        end
        1: begin
          ring_rst_level = 1'b0;
          ring_cycles(2);
          rst_level = 1'b0;
          ring_cycles(2);
          ring_rst_level = 1'b1;
          ring_gap(2);
          wait_cycle(cycle + 2);
          rst_level = 1'b1;
          release_cycle = cycle + 1;
        end
        default: begin
          rst_level = 1'b0;
          ring_rst_level = 1'b0;
          wait_cycle(cycle + 4);
          rst_level = 1'b1;
          release_cycle = cycle + 1;
          ring_cycles(4);
          ring_rst_level = 1'b1;
          ring_gap(2);
        end
      endcase
      plan.delete();
      frame_at.delete();
      build_barrage(release_cycle + INIT_EDGES - 8, release_cycle + INIT_EDGES + 8);
      build_frames(i == 2 ? 40 : 12, plain());
      check_all_registers("reset_both: read-back from the first cycle after both resets");
    end

    // held from the pass on, until the write releases it
    wait_frame(2);
    write_delays(delays);
    ring_write(8'h01, 16'h0001);
    wait_frame(24);
    if (cands[0].update_jobs == 0) fail("reset_both: no update after LOOP.hold was cleared");
  endtask

  // ring reset alone in each ring cycle of a copy ahead of a boundary, some of them in mid-packet,
  // with a packet in the first cycle after each release and every register read back
  task automatic test_reset_ring();
    logic [15:0] delays[PATHS];
    cable_spin = 3.0;
    ramp_delays(521, delays);
    boot(16'h0005, delays);
    build_frames(8 + 16 * 8 + 8, plain());
    for (int i = 0; i < 8; i++) begin
      int b;
      b = 16 + 16 * i;
      wait_frame(b - 2);
      wait_until(time_of(frame_at[b]) - 1400.0 + 40.0 * i);
      @(posedge ring_clk);
      if (i % 2 == 1) begin
        ring_send('{8'h40, 8'h14});
        ring_cycles(2);
      end
      ring_rst_level = 1'b0;
      ring_cycles(4);
      ring_rst_level = 1'b1;
      if (i % 2 == 1) ring_send('{8'h11, 8'h40, 8'h01, 8'h00});
      ring_gap(i % 2 == 1 ? 1 : 2);
      queue_write(8'h14, 16'h0000);
      ring_gap(1);
      ring_drain();
      check_all_registers("reset_ring: read-back after the ring reset");
      if (cands.size() > 1) $display("reset_ring: reset %0d, %0d sets still possible", i, cands.size());
      wait_frame(b + 1);
      ramp_delays(521 + 64 * i, delays);
      ring_write(8'h01, 16'(16'h0001 + (i % 3)));
      write_delays(delays);
    end
  endtask

  // memory test right after traffic, traffic right after it, and a test abandoned in its last element
  task automatic test_bist();
    logic [15:0] delays[PATHS];
    longint fell;
    cable_spin = 3.0;
    ramp_delays(55, delays);
    boot(16'h0001, delays);
    build_frames(20, plain());

    for (int i = 0; i < 3; i++) begin
      wait_frame(17, 100 + 37 * i);
      bist_mode_level = 1'b1;
      plan.delete();
      wait_cycle(cycle + 6);
      bist_start_level = 1'b1;
      done_edge = -1;
      wait_cycle(cycle + 3);
      bist_start_level = 1'b0;
      if (i == 1) wait_cycle(cycle + BIST_EDGES - 250);
      else begin
        while (bist_done !== 1'b1 && cycle < start_edge + BIST_BOUND) @(posedge clk);
        wait_cycle(cycle + 2);
        if (done_edge < 0) fail($sformatf("bist: no bist_done within %0d cycles of bist_start", BIST_BOUND));
        if (done_edge - start_edge != BIST_EDGES)
          fail($sformatf("bist: bist_done set by edge %0d after the first edge that sampled bist_start, expected %0d",
                         done_edge - start_edge, BIST_EDGES));
        if (bist_fail !== 1'b0) fail("bist: bist_fail set on fault-free macros");
      end
      bist_mode_level = 1'b0;
      fell = cycle + 1;
      frame_at.delete();
      cursor = fell + 20;
      build_barrage(fell + 505, fell + 512 + BIST_EXIT_SLACK + 5);
      build_frames(i == 2 ? 26 : 20, plain());
      wait_cycle(fell + 20);
      if (done_edge >= 0 && i == 1) fail("bist: bist_done set by a test abandoned in its last element");
      if (bist_done !== 1'b0 || bist_fail !== 1'b0) fail("bist: bist_done or bist_fail still set after bist_mode fell");
      if (i == 0) begin
        wait_frame(2);
        ring_write(8'h1B, 16'h2222);
      end
    end
  endtask

  // Frames at full rate one cycle later than the other runs, so that every hand-over finds an entry waiting
  // in the engine's queue and passes through its tail register, which no other run loads.
  task automatic test_tail();
    logic [15:0] delays[PATHS];
    cable_spin = 4.0;
    ramp_delays(131, delays);
    boot(16'h0001, delays);
    cursor++;
    build_frames(24, plain());
    wait_frame(23);
    if (cands[0].sweeps_checked < 1) fail("tail: no sweep updated every entry exactly once");
  endtask

  // ring registers alone, with no samples
  task automatic test_ring_regs();
    logic [15:0] delays[PATHS];
    foreach (delays[p]) delays[p] = '0;
    boot(16'h0102, delays);
    foreach (delays[p]) delays[p] = 16'(16'h8001 + 16'h1357 * p);
    check_all_registers("ring_regs: after both resets");

    // back-to-back writes and reads
    queue_write(8'h01, 16'hFEB7);
    foreach (delays[p]) queue_write(8'h10 + p, delays[p]);
    ring_gap(1);
    ring_drain();
    check_all_registers("ring_regs: after back-to-back writes");
    for (int p = 0; p < PATHS; p++) queue_read(8'h10 + p);
    queue_read(8'h01);
    ring_gap(1);
    ring_drain();
    if (read_value !== {7'd0, reg_loop}) fail("ring_regs: last of back-to-back reads");

    // ring reset in mid-packet, then a packet whose first byte comes one cycle too soon
    queue_write(8'h01, 16'h0033);
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_rst_level = 1'b0;
    ring_cycles(4);
    ring_rst_level = 1'b1;
    while (ring_plan.size() > 0) void'(ring_plan.pop_back());
    ring_gap(1);
    queue_write(8'h01, 16'h0045);
    queue_write(8'h10, 16'h0045);
    ring_gap(1);
    ring_drain();
    check_all_registers("ring_regs: after a ring reset in mid-packet");

    // the first cycle after the release takes a packet
    ring_reset_pulse();
    ring_gap(2);
    queue_write(8'h01, 16'h0056);
    queue_write(8'h11, 16'h6565);
    ring_gap(1);
    ring_drain();
    check_all_registers("ring_regs: after a write in the first cycle after a ring reset");

    // a core reset leaves the ring alone, and a write during it lands
    rst_level = 1'b0;
    @(posedge ring_clk);
    queue_write(8'h12, 16'h0F0F);
    wait_cycle(cycle + 4);
    rst_level = 1'b1;
    release_cycle = cycle + 1;
    ring_gap(1);
    ring_drain();
    check_status(6'h3F, 6'h01, "ring_regs: STATUS during the initialization pass");
    check_all_registers("ring_regs: after a core reset");
    wait_cycle(release_cycle + 600);
    check_status(6'h3F, 6'h00, "ring_regs: STATUS after the initialization pass");

    // both together, and a read cut by a ring reset
    @(posedge ring_clk);
    rst_level = 1'b0;
    ring_rst_level = 1'b0;
    ring_cycles(4);
    rst_level = 1'b1;
    ring_rst_level = 1'b1;
    ring_gap(2);
    check_all_registers("ring_regs: after both resets");
    queue_read(8'h00);
    @(posedge ring_clk);
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_rst_level = 1'b0;
    ring_cycles(4);
    ring_rst_level = 1'b1;
    ring_gap(2);
    ring_drain();
    check_all_registers("ring_regs: after a ring reset that cut a read");
  endtask

  // watchdog

  initial begin
    #4ms;
    if (!finished) begin
      fail("watchdog: the run did not end within 4 ms");
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  initial begin
    #1;
    rng = mix(32'h2545_F491 ^ seed);
    if (rng == 0) rng = 32'h1;
    noise_key = mix(32'h1357_9BDF + seed);
    verbose = $test$plusargs("verbose");
    $display("gusty_ceq_gate_tb: test %s, seed %0d, clk period %0.3f ns, ring clock phase %0.1f ns",
             test_name, seed, period_ns, ring_phase_ns);
    case (test_name)
      "boundary":   test_boundary();
      "sweep":      test_sweep();
      "gaps":       test_gaps();
      "framing":    test_framing();
      "reset_core": test_reset_core();
      "reset_both": test_reset_both();
      "reset_ring": test_reset_ring();
      "bist":       test_bist();
      "ring_regs":  test_ring_regs();
      "tail":       test_tail();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    end_test();
    finished = 1;
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  end

endmodule
