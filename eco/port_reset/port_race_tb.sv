`timescale 1ns/1ps

// Register file and AXI side together, with the races of an access against the core and
// AXI resets that zero-delay simulation of the top cannot order
module port_race_tb;

  localparam real CLK_PERIOD_NS = 1.111;
  localparam real SAMPLE_LEAD_NS = 0.02;
  localparam real LATE_NS = 0.1;
  localparam logic [11:0] DOWN = 12'h008;
  localparam logic [11:0] UP = 12'h00C;
  localparam logic [11:0] ISSUED_0 = 12'h104;
  localparam logic [31:0] DOWN_RESET = 32'd4;
  localparam logic [31:0] UP_RESET = 32'd64;
  localparam logic [1:0]  OKAY = 2'b00;

  // Clocks
  // Half periods of 0.555 and 0.556 ns keep the core period exact at 1 ps resolution. The
  // register clock's period can change between passes.
  real  aclk_period_ns = 2.222;
  logic clk = 1'b0;
  logic aclk = 1'b0;
  event aclk_sample;

  always begin
    #0.555 clk = 1'b1;
    #0.556 clk = 1'b0;
  end

  initial begin
    #0.37;
    forever begin
      #(aclk_period_ns / 2.0 - SAMPLE_LEAD_NS);
      -> aclk_sample;
      #(SAMPLE_LEAD_NS) aclk = 1'b1;
      #(aclk_period_ns / 2.0) aclk = 1'b0;
    end
  end

  // Design under test
  logic        reset = 1'b1;
  logic        areset = 1'b1;
  logic        awvalid = 1'b0;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = 4'hF;
  logic        bready = 1'b1;
  logic        arvalid = 1'b0;
  logic [11:0] araddr = '0;
  logic        rready = 1'b1;
  logic [3:0]  issued = 4'd0;

  wire         awready;
  wire         wready;
  wire         bvalid;
  wire  [1:0]  bresp;
  wire         arready;
  wire         rvalid;
  wire  [31:0] rdata;
  wire  [1:0]  rresp;
  wire         req;
  wire         req_write;
  wire  [11:0] req_addr;
  wire  [31:0] req_wdata;
  wire  [3:0]  req_wstrb;
  wire         ack;
  wire  [31:0] ack_rdata;
  wire         core_reset_flag;
  wire         core_in_reset;
  wire         reset_grant;
  wire         resize_en;
  wire  [2:0]  force_banks;
  wire  [3:0]  period_p;
  wire  [5:0]  down_threshold;
  wire  [15:0] up_threshold;
  wire  [7:0]  ratio_threshold;

  // Crossings
  // Each of the four signals that cross between the clocks (the request, the acknowledge,
  // the flag and the AXI side's grant of the core's release) reaches its synchronizer
  // directly, or where the trial asks for it, just after the next edge of the receiving
  // clock, so that the first flop takes it one edge late, as a first flop that resolves
  // late would.
  bit      req_late = 1'b0;
  bit      ack_late = 1'b0;
  bit      flag_late = 1'b0;
  bit      copy_late = 1'b0;
  logic    req_to_core = 1'b0;
  logic    ack_to_port = 1'b0;
  logic    flag_to_port = 1'b1;
  logic    copy_to_core = 1'b0;
  realtime last_clk_rise = 0.0;
  realtime last_aclk_rise = 0.0;

  always @(posedge clk) last_clk_rise = $realtime;
  always @(posedge aclk) last_aclk_rise = $realtime;

  function automatic realtime past_next_edge(bit late, realtime last_rise, realtime period);
    return late ? last_rise + period - $realtime + LATE_NS : 0.0;
  endfunction

  always @(req) req_to_core <= #(past_next_edge(req_late, last_clk_rise, CLK_PERIOD_NS)) req;
  always @(ack) ack_to_port <= #(past_next_edge(ack_late, last_aclk_rise, aclk_period_ns)) ack;
  always @(core_reset_flag) flag_to_port <= #(past_next_edge(flag_late, last_aclk_rise, aclk_period_ns)) core_reset_flag;
  always @(reset_grant) copy_to_core <= #(past_next_edge(copy_late, last_clk_rise, CLK_PERIOD_NS)) reset_grant;

  axi_slave u_axi (
    .aclk          (aclk),
    .areset        (areset),
    .core_in_reset (core_in_reset),
    .reset_grant   (reset_grant),
    .scan_en       (1'b0),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_bresp   (bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_araddr  (araddr),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .ack           (ack_to_port),
    .ack_rdata     (ack_rdata)
  );

  reg_file u_registers (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (1'b0),
    .req                  (req_to_core),
    .req_write            (req_write),
    .req_addr             (req_addr),
    .req_wdata            (req_wdata),
    .req_wstrb            (req_wstrb),
    .ack                  (ack),
    .ack_rdata            (ack_rdata),
    .core_reset_flag      (core_reset_flag),
    .reset_grant          (copy_to_core),
    .resize_en            (resize_en),
    .force_banks          (force_banks),
    .period_p             (period_p),
    .down_threshold       (down_threshold),
    .up_threshold         (up_threshold),
    .ratio_threshold      (ratio_threshold),
    .issued               (issued),
    .stall                (4'd0),
    .downsize_event       (4'd0),
    .upsize_event         (4'd0),
    .abandon_event        (4'd0),
    .status_open          (16'd0),
    .status_closing_valid (4'd0),
    .status_closing_bank  (8'd0),
    .status_alloc_bank    (8'd0)
  );

  // The top's synchronizer of the flag for the AXI side
  sync_bit u_flag_sync (
    .clk (aclk),
    .d   (flag_to_port),
    .q   (core_in_reset)
  );

  // Failures
  int    failures = 0;
  string trial_name = "start";

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL port_race %s (%0.3f ns): %s", trial_name, $realtime, message);
    $error("%s", message);
  endfunction

  function automatic void require(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  // Events of the current trial: takes, serves, handshakes and responses
  realtime take_times [$];
  realtime serve_times [$];
  realtime handshake_time = -1.0;
  logic [1:0] response = 2'b00;
  logic [31:0] response_data = '0;
  int      responses = 0;

  always @(posedge req) begin
    take_times.push_back($realtime);
    if (ack !== 1'b0 || ack_to_port !== 1'b0) fail("the AXI side took an access while the acknowledge was high");
  end
  always @(posedge ack) serve_times.push_back($realtime);

  // Resets
  // Both are asserted at once and released at an edge of their own clock, as the reset
  // synchronizers release them.
  task automatic core_reset_for(int edges);
    reset = 1'b1;
    repeat (edges) @(posedge clk);
    reset <= 1'b0;
  endtask

  task automatic axi_reset_for(int edges);
    areset = 1'b1;
    repeat (edges) @(posedge aclk);
    areset <= 1'b0;
  endtask

  // Master
  // Valid rises after a falling edge of aclk and stays up until the handshake, which the
  // sample before a rising edge sees, or until an AXI reset.
  logic offered_write = 1'b0;

  task automatic offer(logic write, logic [11:0] addr, logic [31:0] data);
    @(negedge aclk);
    #0.01;
    offered_write = write;
    if (write) begin
      awaddr = addr;
      wdata = data;
      awvalid = 1'b1;
      wvalid = 1'b1;
    end else begin
      araddr = addr;
      arvalid = 1'b1;
    end
  endtask

  always @(aclk_sample) begin
    if (!areset && awvalid && wvalid && awready && wready) handshake_time = $realtime + SAMPLE_LEAD_NS;
    if (!areset && arvalid && arready) handshake_time = $realtime + SAMPLE_LEAD_NS;
    if (bvalid && bready) begin
      responses++;
      response = bresp;
    end
    if (rvalid && rready) begin
      responses++;
      response = rresp;
      response_data = rdata;
    end
    if ((awready || wready) && !(awvalid && wvalid)) fail("a write ready is high with no write offered");
    if (arready && !arvalid) fail("the read ready is high with no read offered");
  end

  always @(negedge aclk) begin
    if (areset || handshake_time >= 0.0) begin
      awvalid = 1'b0;
      wvalid = 1'b0;
      arvalid = 1'b0;
    end
  end

  task automatic clear_events();
    take_times.delete();
    serve_times.delete();
    handshake_time = -1.0;
    responses = 0;
  endtask

  // Waits for the handshake of the offered access, and the response after it
  task automatic wait_done(realtime limit_ns, string what);
    realtime deadline = $realtime + limit_ns;
    while (handshake_time < 0.0 && $realtime < deadline) @(posedge aclk);
    if (handshake_time < 0.0) begin
      fail($sformatf("%s had no handshake within %0.1f ns", what, limit_ns));
    end else begin
      repeat (2) @(posedge aclk);
      require(responses == 1, $sformatf("%s got %0d responses", what, responses));
      require(response == OKAY, $sformatf("%s was answered %0d, not OKAY", what, response));
    end
  endtask

  // The port is idle, with no reset, no flag on either side and the acknowledge low
  task automatic settle();
    int waited = 0;
    while ((reset || areset || core_reset_flag !== 1'b0 || core_in_reset !== 1'b0 || copy_to_core !== 1'b0 || req !== 1'b0 ||
            ack !== 1'b0 || ack_to_port !== 1'b0 || awvalid || arvalid || bvalid || rvalid) && waited < 400) begin
      @(posedge aclk);
      waited++;
    end
    require(waited < 400, "the port did not go idle");
    repeat (4) @(posedge aclk);
  endtask

  // One access alone, outside any reset
  task automatic access(logic write, logic [11:0] addr, logic [31:0] data, output logic [31:0] value);
    clear_events();
    offer(write, addr, data);
    wait_done(40.0 * aclk_period_ns, $sformatf("the %s of 0x%03h", write ? "write" : "read", addr));
    require(serve_times.size() == 1, $sformatf("the %s of 0x%03h was served %0d times", write ? "write" : "read", addr,
                                              serve_times.size()));
    value = response_data;
    settle();
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] value, string what);
    logic [31:0] got;
    access(1'b0, addr, 32'd0, got);
    require(got === value, $sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, got, value));
  endtask

  // Races
  // A trial offers one access, waits for an event of it, and after an offset asserts a reset.
  // The anchor is the take, the serve, or the edge at which the AXI side sees the
  // acknowledge, and the serve edge is waited for from the take, so a negative offset
  // falls before it. Each trial gives the outcome that the rules fix.
  typedef enum int {AT_OFFER, AT_TAKE, AT_SERVE, AT_ACK_SEEN} anchor_t;
  typedef enum int {CORE_PULSE, CORE_LONG, AXI_ALONE, AXI_SHORT, AXI_THEN_CORE, BOTH_AXI_FIRST, BOTH_CORE_FIRST,
                    BOTH_AXI_SHORT} reset_kind_t;
  typedef enum int {WAITS, SERVED_BEFORE, EITHER, SERVED_IN_AXI_RESET, WITHDRAWN, MAYBE_TAKEN} outcome_t;

  typedef struct {
    string       name;
    bit          write;
    anchor_t     anchor;
    real         offset_ns;
    reset_kind_t kind;
    bit          req_late;
    bit          ack_late;
    bit          flag_late;
    bit          copy_late;
    bit          read_after;
    outcome_t    outcome;
  } race_t;

  race_t races [$];

  function automatic void add(string name, bit write, anchor_t anchor, real offset_ns, reset_kind_t kind,
                              outcome_t outcome, bit req_late = 1'b0, bit ack_late = 1'b0, bit flag_late = 1'b0,
                              bit copy_late = 1'b0, bit read_after = 1'b0);
    race_t r;
    r.name = name;
    r.write = write;
    r.anchor = anchor;
    r.offset_ns = offset_ns;
    r.kind = kind;
    r.req_late = req_late;
    r.ack_late = ack_late;
    r.flag_late = flag_late;
    r.copy_late = copy_late;
    r.read_after = read_after;
    r.outcome = outcome;
    races.push_back(r);
  endfunction

  initial begin
    // request and flag rising together: the core reset falls just before the clk edge at
    // which the request passes its synchronizer, with the request on time or one edge late
    add("request and flag together", 1'b1, AT_SERVE, -CLK_PERIOD_NS - 0.05, CORE_PULSE, WAITS);
    add("request and flag together, request one edge late", 1'b1, AT_SERVE, -CLK_PERIOD_NS - 0.05, CORE_PULSE, WAITS, 1'b1);
    add("request and flag together, read", 1'b0, AT_SERVE, -CLK_PERIOD_NS - 0.05, CORE_PULSE, WAITS);
    add("request and flag together, flag one edge late to the port", 1'b1, AT_SERVE, -CLK_PERIOD_NS - 0.05, CORE_PULSE, WAITS,
        1'b0, 1'b0, 1'b1);
    add("request and flag together, copy one edge late to the core", 1'b1, AT_SERVE, -CLK_PERIOD_NS - 0.05, CORE_LONG, WAITS,
        1'b0, 1'b0, 1'b0, 1'b1);

    // the core reset at the serve edge, just before, at and just after it
    add("core reset just before the serve edge", 1'b1, AT_SERVE, -0.05, CORE_PULSE, WAITS);
    add("core reset at the serve edge", 1'b1, AT_SERVE, 0.0, CORE_PULSE, EITHER);
    add("core reset just after the serve edge", 1'b1, AT_SERVE, 0.05, CORE_PULSE, SERVED_BEFORE);
    add("core reset just before the serve edge, read", 1'b0, AT_SERVE, -0.05, CORE_PULSE, WAITS);
    add("core reset just after the serve edge, read", 1'b0, AT_SERVE, 0.05, CORE_PULSE, SERVED_BEFORE);
    add("core reset just after a late serve edge", 1'b1, AT_SERVE, 0.05, CORE_PULSE, SERVED_BEFORE, 1'b1);

    // the acknowledge through a core reset, before the AXI side sees it, with the
    // acknowledge on time or one edge late, and a reset that outlasts it
    add("acknowledge through a core reset", 1'b1, AT_SERVE, 0.3, CORE_PULSE, SERVED_BEFORE);
    add("acknowledge through a long core reset", 1'b1, AT_SERVE, 0.3, CORE_LONG, SERVED_BEFORE);
    add("acknowledge through a core reset, read", 1'b0, AT_SERVE, 0.3, CORE_LONG, SERVED_BEFORE);
    add("acknowledge one edge late through a core reset", 1'b1, AT_SERVE, 0.3, CORE_LONG, SERVED_BEFORE, 1'b0, 1'b1);
    add("core reset once the acknowledge is seen", 1'b1, AT_ACK_SEEN, 0.3, CORE_LONG, SERVED_BEFORE);

    // an AXI reset in service: after the take, after the serve and once the acknowledge
    // is seen, the write still served once
    add("AXI reset before the serve", 1'b1, AT_TAKE, 0.3, AXI_ALONE, SERVED_IN_AXI_RESET);
    add("AXI reset before a late serve", 1'b1, AT_TAKE, 0.3, AXI_ALONE, SERVED_IN_AXI_RESET, 1'b1);
    add("AXI reset after the serve", 1'b1, AT_SERVE, 0.3, AXI_ALONE, SERVED_IN_AXI_RESET);
    add("AXI reset with the acknowledge one edge late", 1'b1, AT_SERVE, 0.3, AXI_ALONE, SERVED_IN_AXI_RESET, 1'b0, 1'b1);
    add("AXI reset once the acknowledge is seen", 1'b1, AT_ACK_SEEN, 0.3, AXI_ALONE, SERVED_IN_AXI_RESET);
    add("AXI reset before the serve, read", 1'b0, AT_TAKE, 0.3, AXI_ALONE, SERVED_IN_AXI_RESET);

    // an AXI reset in the cycle before the edge that would take the access, which the take
    // sees one edge late, so the access is taken and served whole or not at all, and an
    // AXI reset whose dropped request the AXI side then sees caught by a core reset
    add("AXI reset before the take", 1'b1, AT_OFFER, 0.3, AXI_ALONE, MAYBE_TAKEN);
    add("AXI reset, then a core reset before the serve", 1'b1, AT_TAKE, 0.3, AXI_THEN_CORE, WITHDRAWN);

    // the shortest AXI reset after the take, then a read offered in the first cycle after
    // it ends. The core still serves the write, and an acknowledge one edge late reaches the
    // AXI side at the first edge at which it could take the read.
    add("short AXI reset after the take, then a read", 1'b1, AT_TAKE, 0.3, AXI_SHORT, SERVED_IN_AXI_RESET,
        1'b0, 1'b0, 1'b0, 1'b0, 1'b1);
    add("short AXI reset, request one edge late, then a read", 1'b1, AT_TAKE, 0.3, AXI_SHORT, SERVED_IN_AXI_RESET,
        1'b1, 1'b0, 1'b0, 1'b0, 1'b1);
    add("short AXI reset, acknowledge one edge late, then a read", 1'b1, AT_TAKE, 0.3, AXI_SHORT, SERVED_IN_AXI_RESET,
        1'b0, 1'b1, 1'b0, 1'b0, 1'b1);
    add("short AXI reset, request and acknowledge one edge late, then a read", 1'b1, AT_TAKE, 0.3, AXI_SHORT,
        SERVED_IN_AXI_RESET, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1);
    add("short AXI reset after the take of a read, acknowledge one edge late, then a read", 1'b0, AT_TAKE, 0.3, AXI_SHORT,
        SERVED_IN_AXI_RESET, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1);

    // the shortest AXI reset and a core reset together after the take. The AXI reset is over
    // when the port first sees the core reset, with the dropped request still up, so the
    // withdrawal comes at an edge at which the release could be granted.
    add("short AXI reset with a core reset, then a read", 1'b1, AT_TAKE, 0.3, BOTH_AXI_SHORT, WITHDRAWN,
        1'b0, 1'b0, 1'b0, 1'b0, 1'b1);
    add("short AXI reset with a core reset, request one edge late, then a read", 1'b1, AT_TAKE, 0.3, BOTH_AXI_SHORT,
        WITHDRAWN, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1);
    add("short AXI reset with a core reset, flag one edge late to the port, then a read", 1'b1, AT_TAKE, 0.3,
        BOTH_AXI_SHORT, WITHDRAWN, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1);
    add("short AXI reset with a core reset, request and flag one edge late, then a read", 1'b1, AT_TAKE, 0.3,
        BOTH_AXI_SHORT, WITHDRAWN, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1);

    // both resets with the access waiting for the core, either released first
    add("both resets, the AXI reset released first", 1'b1, AT_TAKE, 0.3, BOTH_AXI_FIRST, WITHDRAWN);
    add("both resets, the core reset released first", 1'b1, AT_TAKE, 0.3, BOTH_CORE_FIRST, WITHDRAWN);
    add("both resets, the flag one edge late to the port", 1'b1, AT_TAKE, 0.3, BOTH_CORE_FIRST, WITHDRAWN, 1'b0, 1'b0, 1'b1);
  end

  // Waits for the n-th clk edge after time t, and returns its time
  task automatic clk_edge_after(realtime t, int n, output realtime edge_ns);
    int seen = 0;
    while (seen < n) begin
      @(posedge clk);
      if ($realtime > t) seen++;
    end
    edge_ns = $realtime;
  endtask

  // Index of the n-th edge after time t in the list of edge times
  function automatic realtime nth_after(realtime times [$], realtime t, int n);
    int seen = 0;
    foreach (times[i]) if (times[i] > t) begin
      seen++;
      if (seen == n) return times[i];
    end
    return -1.0;
  endfunction

  realtime clk_edges [$];
  realtime aclk_edges [$];

  realtime flag_fall_ns = -1.0;

  always @(posedge clk) clk_edges.push_back($realtime);
  always @(negedge core_reset_flag) flag_fall_ns = $realtime;
  always @(posedge aclk) aclk_edges.push_back($realtime);

  // The handshake comes at the fourth or fifth aclk edge after the serve
  function automatic void check_handshake(realtime serve_ns, string what);
    realtime early = nth_after(aclk_edges, serve_ns, 4);
    realtime late = nth_after(aclk_edges, serve_ns, 5);
    require(handshake_time >= early - 0.01 && handshake_time <= late + 0.01,
            $sformatf("%s served at %0.3f ns completed its handshake at %0.3f ns, not at the fourth or fifth aclk edge after",
                      what, serve_ns, handshake_time));
  endfunction

  // A read offered in the first cycle after the AXI reset ends is taken once the AXI side
  // is idle, and is served and answered normally. The trial's own events are set aside
  // while it runs.
  task automatic read_after_axi_reset(logic [11:0] addr, logic [31:0] value);
    realtime trial_takes [$] = take_times;
    realtime trial_serves [$] = serve_times;

    require(handshake_time < 0.0, "the access completed its handshake across the AXI reset");
    clear_events();
    offer(1'b0, addr, 32'd0);
    wait_done(400.0 * aclk_period_ns, "the read after the AXI reset");
    settle();
    require(take_times.size() == 1, $sformatf("the AXI side raised %0d requests for the read after the AXI reset",
                                              take_times.size()));
    require(serve_times.size() == 1, $sformatf("the read after the AXI reset was served %0d times", serve_times.size()));
    if (serve_times.size() != 0 && handshake_time >= 0.0) check_handshake(serve_times[0], "the read after the AXI reset");
    require(response_data === value, $sformatf("the read after the AXI reset returned 0x%08h, expected 0x%08h",
                                               response_data, value));
    $display("INFO port_race %s: read after the AXI reset taken at %0.3f ns, served %0d times, handshake at %0.3f ns",
             trial_name, take_times.size() != 0 ? take_times[0] : -1.0, serve_times.size(), handshake_time);

    take_times = trial_takes;
    serve_times = trial_serves;
    handshake_time = -1.0;
  endtask

  int trials = 0;

  task automatic run_race(race_t r);
    logic [11:0] addr = r.write ? DOWN : UP;
    logic [31:0] value = r.write ? 32'd40 + 32'(trials % 20) : 32'd0;
    logic [31:0] before_value = r.write ? 32'd17 : 32'h0000_0321;
    logic [31:0] got;
    realtime     take_ns;
    realtime     anchor_ns;
    realtime     fall_ns;
    realtime     edge_ns;
    realtime     serve_ns;
    realtime     last_edge;
    int          serve_edge;
    bit          served_before;
    bit          core_reset;
    bit          axi_reset;

    trial_name = $sformatf("%s at %0.3f ns", r.name, aclk_period_ns);
    settle();
    access(1'b1, DOWN, 32'd17, got);
    access(1'b1, UP, 32'h0000_0321, got);
    req_late = r.req_late;
    ack_late = r.ack_late;
    flag_late = r.flag_late;
    copy_late = r.copy_late;
    serve_edge = r.req_late ? 4 : 3;

    // the access and its anchor
    clear_events();
    offer(r.write, addr, value);
    if (r.anchor == AT_OFFER) begin
      take_ns = -1.0;
    end else begin
      @(posedge req);
      take_ns = $realtime;
    end
    case (r.anchor)
      AT_OFFER: anchor_ns = $realtime;
      AT_TAKE: anchor_ns = take_ns;
      AT_SERVE: begin
        clk_edge_after(take_ns, 1, edge_ns);
        anchor_ns = edge_ns + (serve_edge - 1) * CLK_PERIOD_NS;
      end
      default: begin
        clk_edge_after(take_ns, serve_edge, edge_ns);
        anchor_ns = nth_after(aclk_edges, edge_ns, 1);
        while (anchor_ns < 0.0) begin
          @(posedge aclk);
          anchor_ns = nth_after(aclk_edges, edge_ns, 1);
        end
        anchor_ns += (r.ack_late ? 2.0 : 1.0) * aclk_period_ns;
      end
    endcase
    if (anchor_ns + r.offset_ns < $realtime) fail("the bench passed the time of the reset");
    #(anchor_ns + r.offset_ns - $realtime);
    fall_ns = $realtime;
    core_reset = r.kind != AXI_ALONE && r.kind != AXI_SHORT;
    axi_reset = r.kind != CORE_PULSE && r.kind != CORE_LONG;

    // the reset
    case (r.kind)
      CORE_PULSE: core_reset_for(3);
      CORE_LONG: core_reset_for(60);
      AXI_ALONE: axi_reset_for(3);
      AXI_SHORT: axi_reset_for(2);
      BOTH_AXI_SHORT: begin
        fork
          core_reset_for(3);
        join_none
        axi_reset_for(2);
      end
      AXI_THEN_CORE: begin
        areset = 1'b1;
        #0.3;
        reset = 1'b1;
        for (int k = 0; k < 40 && core_in_reset !== 1'b1; k++) @(posedge aclk);
        repeat (2) @(posedge aclk);
        areset <= 1'b0;
        repeat (6) @(posedge aclk);
        @(posedge clk);
        reset <= 1'b0;
      end
      default: begin
        if (r.kind == BOTH_AXI_FIRST || r.kind == BOTH_CORE_FIRST) begin
          reset = 1'b1;
          for (int k = 0; k < 40 && core_in_reset !== 1'b1; k++) @(posedge aclk);
          @(negedge aclk);
          areset = 1'b1;
          repeat (3) @(posedge aclk);
          if (r.kind == BOTH_AXI_FIRST) begin
            areset <= 1'b0;
            repeat (6) @(posedge aclk);
            @(posedge clk);
            reset <= 1'b0;
          end else begin
            @(posedge clk);
            reset <= 1'b0;
            repeat (12) @(posedge aclk);
            areset <= 1'b0;
          end
        end
      end
    endcase

    // service
    if (r.read_after) begin
      logic [31:0] held;
      if (r.write) held = r.outcome == WITHDRAWN ? DOWN_RESET : value;
      else held = core_reset ? UP_RESET : before_value;
      read_after_axi_reset(addr, held);
    end else if (axi_reset) begin
      repeat (60) @(posedge clk);
      require(handshake_time < 0.0, "the access completed its handshake across the AXI reset");
    end else begin
      wait_done(400.0 * aclk_period_ns, "the access");
    end
    settle();

    // served exactly once, never where withdrawn, and at most once where the take may not
    // have happened
    if (r.outcome == WITHDRAWN) begin
      require(serve_times.size() == 0, $sformatf("the withdrawn access was served %0d times", serve_times.size()));
    end else if (r.outcome == MAYBE_TAKEN) begin
      require(serve_times.size() == take_times.size() && take_times.size() <= 1,
              $sformatf("the AXI side raised %0d requests and the core served %0d", take_times.size(), serve_times.size()));
      if (take_times.size() != 0) take_ns = take_times[0];
    end else begin
      require(serve_times.size() == 1, $sformatf("the access was served %0d times", serve_times.size()));
    end
    if (r.outcome != MAYBE_TAKEN)
      require(take_times.size() == 1, $sformatf("the AXI side raised %0d requests for one access", take_times.size()));
    if (serve_times.size() == 0) begin
      served_before = 1'b0;
    end else begin
      serve_ns = serve_times[0];
      served_before = serve_ns < fall_ns || (serve_ns == fall_ns && r.offset_ns >= 0.0);

      // the serve edge: the third or fourth clk edge after the take, or the one after the
      // flag falls if that is later
      begin
        realtime early = nth_after(clk_edges, take_ns, 3);
        realtime late = nth_after(clk_edges, take_ns, 4);
        if (core_reset && serve_ns > fall_ns) begin
          realtime after_flag = nth_after(clk_edges, flag_fall_ns, 1);
          if (after_flag > early) early = after_flag;
          if (after_flag > late) late = after_flag;
        end
        require(serve_ns >= early && serve_ns <= late,
                $sformatf("the access taken at %0.3f ns was served at %0.3f ns, expected from %0.3f to %0.3f ns",
                          take_ns, serve_ns, early, late));
      end

      // the handshake
      if (handshake_time >= 0.0) check_handshake(serve_ns, "the access");
    end

    case (r.outcome)
      WAITS: require(!served_before, "the access was served in the core reset, before it");
      SERVED_BEFORE: require(served_before, "the access served before the core reset was served after it");
      default: ;
    endcase

    $display("INFO port_race %s: taken at %0.3f ns, reset at %0.3f ns, served %0d times%s, handshake at %0.3f ns", trial_name,
             take_ns, fall_ns, serve_times.size(), serve_times.size() != 0 ? $sformatf(" first at %0.3f ns", serve_times[0]) : "",
             handshake_time);

    // what the register holds now
    if (r.write) begin
      logic [31:0] expected;
      if (r.outcome == WITHDRAWN) expected = DOWN_RESET;
      else if (r.outcome == MAYBE_TAKEN) expected = serve_times.size() != 0 ? value : before_value;
      else if (!core_reset) expected = value;
      else expected = served_before ? DOWN_RESET : value;
      expect_read(DOWN, expected, "after the trial");
    end else if (handshake_time >= 0.0) begin
      logic [31:0] expected = core_reset && !served_before ? UP_RESET : before_value;
      require(response_data === expected, $sformatf("the read returned 0x%08h, expected 0x%08h", response_data, expected));
    end
    req_late = 1'b0;
    ack_late = 1'b0;
    flag_late = 1'b0;
    copy_late = 1'b0;
    trials++;
  endtask

  // A counter read that a core reset catches returns a count from after the reset
  task automatic counter_read_after_reset();
    logic [31:0] got;
    trial_name = $sformatf("counter read caught by a core reset at %0.3f ns", aclk_period_ns);
    settle();
    clear_events();
    offer(1'b0, ISSUED_0, 32'd0);
    @(posedge req);
    #0.3;
    core_reset_for(3);
    wait_done(400.0 * aclk_period_ns, "the counter read");
    got = response_data;
    settle();
    require(got < 32'd40, $sformatf("the counter read caught by the reset returned %0d, not a count from after it", got));
    require(serve_times.size() == 1, $sformatf("the counter read was served %0d times", serve_times.size()));
  endtask

  // An access offered while the AXI side sees the core in reset is taken only once it sees
  // the core out of reset, and is served once
  realtime port_out_ns = -1.0;

  always @(negedge core_in_reset) port_out_ns = $realtime;

  task automatic offered_in_core_reset();
    logic [31:0] got;
    trial_name = $sformatf("access offered while the port sees the core in reset at %0.3f ns", aclk_period_ns);
    settle();
    access(1'b1, DOWN, 32'd17, got);
    reset = 1'b1;
    for (int k = 0; k < 40 && core_in_reset !== 1'b1; k++) @(posedge aclk);
    clear_events();
    offer(1'b1, DOWN, 32'd51);
    repeat (20) @(posedge clk);
    require(take_times.size() == 0, "the access was taken while the port saw the core in reset");
    reset <= 1'b0;
    wait_done(400.0 * aclk_period_ns, "the access offered in the core reset");
    require(take_times.size() == 1, $sformatf("the AXI side raised %0d requests for one access", take_times.size()));
    if (take_times.size() != 0)
      require(take_times[0] > port_out_ns, $sformatf("the access was taken at %0.3f ns, before the port saw the core out of reset at %0.3f ns",
                                                     take_times[0], port_out_ns));
    require(serve_times.size() == 1, $sformatf("the access was served %0d times", serve_times.size()));
    settle();
    expect_read(DOWN, 32'd51, "after the trial");
  endtask

  initial begin
    real periods [2];
    periods = '{2.222, 5.0};
    fork
      begin
        #60000.0;
        fail("watchdog: the bench did not end within 60 us");
        $display("BENCH FAIL %0d failures", failures);
        $finish;
      end
    join_none

    // both resets from time zero, the core's held for four aclk cycles and released first
    repeat (5) @(posedge aclk);
    @(posedge clk);
    reset <= 1'b0;
    repeat (4) @(posedge aclk);
    areset <= 1'b0;
    issued = 4'b0001;
    foreach (periods[p]) begin
      settle();
      aclk_period_ns = periods[p];
      repeat (4) @(posedge aclk);
      foreach (races[i]) if (failures < 60) run_race(races[i]);
      counter_read_after_reset();
      offered_in_core_reset();
    end
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
