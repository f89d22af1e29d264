`timescale 1ns/1ps

module mgr_tb;

  import mgr_model::*;
  import mgr_tb_pkg::*;

  // block ports
  logic         core_clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic         ring_early_n;
  wire          ring_reset_port_n = ring_rst_n & ring_early_n;
  logic [1:0]   req_valid;
  wire  [1:0]   req_ready;
  logic [127:0] req_mgid [2];
  logic [15:0]  req_pkey [2];
  logic [3:0]   req_sl [2];
  logic [6:0]   req_src_port [2];
  logic [15:0]  req_handle [2];
  wire  [1:0]   desc_valid;
  wire  [6:0]   desc_port [2];
  wire  [63:0]  desc_lrh [2];
  wire  [15:0]  desc_vcrc [2];
  wire  [15:0]  desc_handle [2];
  wire  [1:0]   desc_last;
  wire  [1:0]   desc_drop;
  wire  [7:0]   desc_count [2];
  wire          desc_credit_init;
  logic [127:0] credit_return;
  logic [127:0] link_state;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  wire          ring_in_ready;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;
  wire  [9:0]   scan_out;

  mgr_top dut (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_reset_port_n),
    .req0_valid       (req_valid[0]),
    .req0_ready       (req_ready[0]),
    .req0_mgid        (req_mgid[0]),
    .req0_pkey        (req_pkey[0]),
    .req0_sl          (req_sl[0]),
    .req0_src_port    (req_src_port[0]),
    .req0_handle      (req_handle[0]),
    .req1_valid       (req_valid[1]),
    .req1_ready       (req_ready[1]),
    .req1_mgid        (req_mgid[1]),
    .req1_pkey        (req_pkey[1]),
    .req1_sl          (req_sl[1]),
    .req1_src_port    (req_src_port[1]),
    .req1_handle      (req_handle[1]),
    .desc0_valid      (desc_valid[0]),
    .desc0_port       (desc_port[0]),
    .desc0_lrh        (desc_lrh[0]),
    .desc0_vcrc       (desc_vcrc[0]),
    .desc0_handle     (desc_handle[0]),
    .desc0_last       (desc_last[0]),
    .desc0_drop       (desc_drop[0]),
    .desc0_count      (desc_count[0]),
    .desc1_valid      (desc_valid[1]),
    .desc1_port       (desc_port[1]),
    .desc1_lrh        (desc_lrh[1]),
    .desc1_vcrc       (desc_vcrc[1]),
    .desc1_handle     (desc_handle[1]),
    .desc1_last       (desc_last[1]),
    .desc1_drop       (desc_drop[1]),
    .desc1_count      (desc_count[1]),
    .desc_credit_init (desc_credit_init),
    .credit_return    (credit_return),
    .link_state       (link_state),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_in_ready    (ring_in_ready),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (10'd0),
    .scan_out         (scan_out)
  );

  // clocks

  real core_period;
  real core_high;
  real core_low;

  initial begin
    core_period = 0.941;
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = $floor(core_period * 500.0) / 1000.0;
    core_low = core_period - core_high;
    core_clk = 1'b0;
    forever begin
      #(core_low) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  // 5 ns with an odd start, so the two clocks keep drifting against each other
  initial begin
    ring_clk = 1'b0;
    #1.313;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // bench state and checks

  mgr_bench bench;

  function automatic descriptor_t lane_descriptor(input int lane);
    descriptor_t got;
    got.port = desc_port[lane];
    got.lrh = desc_lrh[lane];
    got.vcrc = desc_vcrc[lane];
    got.handle = desc_handle[lane];
    got.last = desc_last[lane];
    got.drop = desc_drop[lane];
    got.count = desc_count[lane];
    return got;
  endfunction

  always @(posedge core_clk) begin
    bench.core_edge_time = $realtime;
    bench.core_edge(req_valid, req_ready, desc_valid, lane_descriptor(0), lane_descriptor(1), desc_credit_init,
                    link_state);
    rst_n <= bench.drive_rst_n;
    if (bench.ring_fall_now) begin
      ring_early_n <= 1'b0;
      bench.ring_fall_now = 1'b0;
    end else if (!ring_rst_n) begin
      ring_early_n <= 1'b1;
    end
    link_state <= bench.drive_link;
    for (int lane = 0; lane < 2; lane++) begin
      req_valid[lane] <= bench.drive_valid[lane];
      req_mgid[lane] <= bench.drive_request[lane].mgid;
      req_pkey[lane] <= bench.drive_request[lane].pkey;
      req_sl[lane] <= bench.drive_request[lane].sl;
      req_src_port[lane] <= bench.drive_request[lane].src_port;
      req_handle[lane] <= bench.drive_request[lane].handle;
    end
    credit_return <= bench.returns_next;
    -> bench.core_tick;
  end

  always @(posedge ring_clk) begin
    bench.ring_edge_time = $realtime;
    bench.ring_edge(ring_in_ready, ring_out_valid, ring_out_data);
    ring_in_valid <= bench.ring_next_valid;
    ring_in_data <= bench.ring_next_data;
    -> bench.ring_tick;
  end

  // The ring reset moves at falling edges, so its release is clear of the synchronizer's recovery
  // window and is taken at the next rising edge. The overlap tests can also pull the port low at
  // a core edge (ring_early_n), which only the asynchronous assertion sees. It is held there until
  // ring_rst_n has followed at the next falling edge.
  always @(negedge ring_clk)
    ring_rst_n <= bench.drive_ring_rst_n;

  // port times of the reset edges
  always @(negedge rst_n)
    bench.rst_n_fell_at = $realtime;

  always @(negedge ring_reset_port_n)
    bench.ring_rst_n_fell_at = $realtime;

  always @(posedge ring_reset_port_n)
    bench.ring_rst_n_rose_at = $realtime;

  // run length of each test, added up over the tests of a run

  function automatic real limit_of(input string name);
    case (name)
      "workload", "credit_loop", "list_write", "write_stream": return 20000.0;
      "groups", "fence", "core_reset", "ring_reset", "table_race", "overlap_fence": return 40000.0;
      "random": return 100000.0;
      default: return 15000.0;
    endcase
  endfunction

  // A run names one test or several, separated by commas. Each test has a bench of its own and
  // starts from a power-up reset.
  initial begin
    string list;
    string names [$];
    int from;
    int failures;
    real limit_ns;
    bench = new;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_early_n = 1'b1;
    req_valid = 2'b00;
    for (int lane = 0; lane < 2; lane++) begin
      req_mgid[lane] = '0;
      req_pkey[lane] = '0;
      req_sl[lane] = '0;
      req_src_port[lane] = '0;
      req_handle[lane] = '0;
    end
    credit_return = '0;
    link_state = '1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    if (!$value$plusargs("test=%s", list))
      list = "workload";
    from = 0;
    for (int index = 0; index <= list.len(); index++)
      if (index == list.len() || list[index] == ",") begin
        if (index > from)
          names.push_back(list.substr(from, index - 1));
        from = index + 1;
      end
    if (names.size() == 0)
      names.push_back("workload");
    limit_ns = 0.0;
    foreach (names[index])
      limit_ns += limit_of(names[index]);
    fork
      begin
        #(limit_ns * 1.0ns);
        bench.fail($sformatf("watchdog: run not finished after %0.0f ns", limit_ns));
        $finish;
      end
    join_none

    failures = 0;
    foreach (names[index]) begin
      if (index > 0)
        bench = new;
      bench.test_name = names[index];
      bench.core_period = 0.941;
      void'($value$plusargs("period_ns=%f", bench.core_period));
      bench.max_errors = 1;
      void'($value$plusargs("max_errors=%d", bench.max_errors));
      bench.max_errors -= failures;
      bench.verbose = $test$plusargs("verbose");
      bench.run();
      failures += bench.errors;
    end
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
