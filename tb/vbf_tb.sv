// ============================================================================
// vbf_tb.sv
// Self-checking top-level testbench of vbf_top
// ============================================================================

`timescale 1ns/1ps

module vbf_tb;

  import vbf_pkg::*;
  import vbf_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  localparam longint INGEST_HALF_PS = 5000;
  localparam longint APB_HALF_PS    = 10000;

  longint core_half_ps = 4883;

  logic clk_core   = 1'b0;
  logic clk_ingest = 1'b0;
  logic clk_apb    = 1'b0;

  logic rst_core_n   = 1'b0;
  logic rst_ingest_n = 1'b0;
  logic rst_apb_n    = 1'b0;

  logic [63:0]  ingest_tdata  = '0;
  logic         ingest_tvalid = 1'b0;
  logic         ingest_tlast  = 1'b0;
  logic         ingest_tready;

  logic [127:0] raw_in_data  = '0;
  logic         raw_in_valid = 1'b0;
  logic [127:0] raw_out_data;
  logic         raw_out_valid;

  logic [31:0]  partial_tdata  = '0;
  logic         partial_tvalid = 1'b0;
  logic         partial_tlast  = 1'b0;
  logic         partial_tready;

  logic [31:0]  voxel_tdata;
  logic         voxel_tvalid;
  logic         voxel_tlast;
  logic         voxel_tready = 1'b1;

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         irq;

  logic                   scan_en   = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in   = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  vbf_top dut (
    .clk_core       (clk_core),
    .clk_ingest     (clk_ingest),
    .clk_apb        (clk_apb),
    .rst_core_n     (rst_core_n),
    .rst_ingest_n   (rst_ingest_n),
    .rst_apb_n      (rst_apb_n),
    .ingest_tdata   (ingest_tdata),
    .ingest_tvalid  (ingest_tvalid),
    .ingest_tlast   (ingest_tlast),
    .ingest_tready  (ingest_tready),
    .raw_in_data    (raw_in_data),
    .raw_in_valid   (raw_in_valid),
    .raw_out_data   (raw_out_data),
    .raw_out_valid  (raw_out_valid),
    .partial_tdata  (partial_tdata),
    .partial_tvalid (partial_tvalid),
    .partial_tlast  (partial_tlast),
    .partial_tready (partial_tready),
    .voxel_tdata    (voxel_tdata),
    .voxel_tvalid   (voxel_tvalid),
    .voxel_tlast    (voxel_tlast),
    .voxel_tready   (voxel_tready),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clock generation
  initial begin
    real period_ns;
    period_ns = 9.765625;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_half_ps = longint'(period_ns * 500.0 + 0.5);
    forever begin
      #(core_half_ps * 1ps);
      clk_core = ~clk_core;
    end
  end

  always #(INGEST_HALF_PS * 1ps) clk_ingest = ~clk_ingest;
  always #(APB_HALF_PS * 1ps) clk_apb = ~clk_apb;

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  string test_name = "workload";
  int    error_count = 0;

  function automatic void finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %0.1f ns [%s] %s", $realtime, test_name, message);
    if (error_count >= 10)
      finish_run();
  endfunction

  function automatic void fatal(string message);
    fail(message);
    finish_run();
  endfunction

  function automatic void note(string message);
    $display("NOTE  %0.1f ns [%s] %s", $realtime, test_name, message);
  endfunction


  // Branch counts of the forks that wait for all their branches
  int fork_done_0 = 0;
  int fork_done_1 = 0;
  int fork_done_2 = 0;
  int fork_done_3 = 0;
  int fork_done_4 = 0;

  // Watchdog, per run
  // Set by the run before the first check, since the order of initial
  // blocks and declaration initializers is free
  realtime watchdog_ns;

  initial begin
    forever begin
      #10us;
      if ($realtime > watchdog_ns)
        fatal("watchdog expired");
    end
  end

  // ==========================================================================
  // Time helpers
  // ==========================================================================

  longint core_cycle   = 0;
  longint ingest_cycle = 0;
  longint apb_cycle    = 0;

  always @(posedge clk_core)   core_cycle   <= core_cycle + 1;
  always @(posedge clk_ingest) ingest_cycle <= ingest_cycle + 1;
  always @(posedge clk_apb)    apb_cycle    <= apb_cycle + 1;

  function automatic bit near_edge(longint t);
    longint core_phase = t % core_half_ps;
    longint ingest_phase = t % INGEST_HALF_PS;
    return core_phase < 100 || core_phase > core_half_ps - 100 ||
           ingest_phase < 100 || ingest_phase > INGEST_HALF_PS - 100;
  endfunction

  // Reset edges are placed away from every clock edge, so that each checker
  // sees a reset level that is stable around its own sampling edge. The time
  // is copied to a real first, because Verilator drops the fraction of
  // $realtime inside a wider expression.
  task automatic off_edge();
    real now_ns;
    now_ns = $realtime;
    while (near_edge(longint'(now_ns * 1000.0 + 0.5))) begin
      #0.05ns;
      now_ns = $realtime;
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(posedge clk_apb);
  endtask

  task automatic ingest_cycles(int count);
    repeat (count) @(posedge clk_ingest);
  endtask

  // Clock phase
  longint core_rise_ps = 0;

  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0 + 0.5);
  endfunction

  always @(posedge clk_core)
    core_rise_ps = now_ps();

  // Distance of clk_core from the given phase, taken round the cycle so that
  // a rising edge at this very time counts as phase zero either way
  function automatic longint core_phase_error(longint phase_ps);
    longint period_ps = 2 * core_half_ps;
    longint error_ps;
    error_ps = ((now_ps() - core_rise_ps - phase_ps) % period_ps + period_ps) % period_ps;
    return (error_ps > core_half_ps) ? period_ps - error_ps : error_ps;
  endfunction

  // ==========================================================================
  // Reset windows
  // ==========================================================================

  int core_edges_out   = 0;
  int ingest_edges_out = 0;
  int apb_edges_out    = 0;

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      core_edges_out <= 0;
    else if (core_edges_out < 1000000)
      core_edges_out <= core_edges_out + 1;

  always @(posedge clk_ingest or negedge rst_ingest_n)
    if (!rst_ingest_n)
      ingest_edges_out <= 0;
    else if (ingest_edges_out < 1000000)
      ingest_edges_out <= ingest_edges_out + 1;

  always @(posedge clk_apb or negedge rst_apb_n)
    if (!rst_apb_n)
      apb_edges_out <= 0;
    else if (apb_edges_out < 1000000)
      apb_edges_out <= apb_edges_out + 1;

  // A reset is released through two flops, so the logic behind a port is
  // still in reset at the first two edges after the reset pin rises.
  function automatic bit core_in_reset();
    return !rst_core_n || core_edges_out < 2;
  endfunction

  function automatic bit ingest_in_reset();
    return !rst_ingest_n || ingest_edges_out < 2;
  endfunction

  // In test mode the raw port drives the domain, with no synchronizer delay
  function automatic bit apb_in_reset();
    return !rst_apb_n || (!test_mode && apb_edges_out < 2);
  endfunction

  // ==========================================================================
  // Model state
  // ==========================================================================

  GeometryTable geometry;
  BeamModel     model;
  TraceLoad     bank_load;
  int           load_number = 0;

  // ==========================================================================
  // Pass records and the expected voxel stream
  // ==========================================================================

  class PassRecord;
    int          id;
    string       name;
    PassSettings settings;
    int          voxels;
    int          transferred;
    int          hold_release;
    longint      first_cycle;
    longint      last_cycle;
    logic [31:0] sums     [$];
    logic [31:0] partials [$];
  endclass

  PassRecord   passes [$];
  logic [31:0] expected_data  [$];
  int          expected_pass  [$];
  int          expected_index [$];

  logic [31:0] partial_data  [$];
  int          partial_pass  [$];
  int          partial_index [$];

  int          voxels_transferred = 0;
  int          partials_accepted  = 0;
  longint      last_partial_cycle = 0;
  longint      last_voxel_cycle   = 0;

  // Bank ownership seen from the ports: no beat may be taken while a
  // complete load waits for its pass or while that pass still reads
  bit          bank_hold      = 1'b0;
  int          bank_hold_pass = -1;
  int          queued_consumer = -1;
  bit          load_ready     = 1'b0;

  function automatic PassRecord new_pass(string name, PassSettings settings, TraceLoad load);
    PassRecord record = new;
    record.id       = passes.size();
    record.name     = name;
    record.settings = settings.copy();
    record.voxels   = settings.voxels();
    record.hold_release = (record.voxels > 41) ? record.voxels - 40 : 1;
    model.pass_sums(record.settings, load, record.sums);
    if (model.bad_distance != 0)
      fail($sformatf("model: negative D2 in pass %s", name));
    passes.push_back(record);
    return record;
  endfunction

  // Partials are random, with some near the wrap of 2^32
  function automatic void random_partials(PassRecord record);
    record.partials.delete();
    for (int v = 0; v < record.voxels; v++)
      case ($urandom_range(7))
        0:       record.partials.push_back(32'hFFFF_FFFF - 32'($urandom_range(1 << 22)));
        1:       record.partials.push_back(32'($urandom_range(1 << 22)));
        default: record.partials.push_back($urandom);
      endcase
  endfunction

  // Push the expected voxels, and the partials for a pass that adds them
  function automatic void expect_pass(PassRecord record, bit push_partials = 1'b1);
    for (int v = 0; v < record.voxels; v++) begin
      if (record.settings.first) begin
        expected_data.push_back(record.sums[v]);
      end else begin
        expected_data.push_back(record.sums[v] + record.partials[v]);
        if (push_partials)
          push_partial(record, v);
      end
      expected_pass.push_back(record.id);
      expected_index.push_back(v);
    end
  endfunction

  function automatic void push_partial(PassRecord record, int index);
    partial_data.push_back(record.partials[index]);
    partial_pass.push_back(record.id);
    partial_index.push_back(index);
  endfunction

  function automatic int outstanding(int pass_id);
    int count = 0;
    foreach (expected_pass[n])
      if (expected_pass[n] == pass_id)
        count++;
    return count;
  endfunction

  // Remove the voxels and partials of one pass
  function automatic void drop_pass(int pass_id);
    for (int n = expected_pass.size() - 1; n >= 0; n--)
      if (expected_pass[n] == pass_id) begin
        expected_data.delete(n);
        expected_pass.delete(n);
        expected_index.delete(n);
      end
    for (int n = partial_pass.size() - 1; n >= 0; n--)
      if (partial_pass[n] == pass_id) begin
        partial_data.delete(n);
        partial_pass.delete(n);
        partial_index.delete(n);
      end
  endfunction

  // Everything in flight is lost at a core reset
  function automatic void flush_core();
    expected_data.delete();
    expected_pass.delete();
    expected_index.delete();
    partial_data.delete();
    partial_pass.delete();
    partial_index.delete();
    if (bank_hold_pass >= 0)
      bank_hold_pass = -1;
  endfunction

  function automatic string voxel_name(PassRecord record, int index);
    int depth = record.settings.depths;
    int cols  = record.settings.cols;
    return $sformatf("pass %s voxel %0d (i %0d, j %0d, k %0d)", record.name, index,
                     (index / depth) % cols, index / (depth * cols), index % depth);
  endfunction

  // ==========================================================================
  // Voxel port monitor
  // ==========================================================================

  bit          voxel_held = 1'b0;
  logic [31:0] voxel_held_data;
  logic        voxel_held_last;

  // The functional constraints leave scan inputs untimed for setup, which
  // holds only while scan_en stays low outside shift
  always @(posedge clk_core or posedge clk_ingest or posedge clk_apb)
    if (scan_en !== 1'b0)
      fail("scan_en not low in a functional run");

  // A reset that is low from time zero has no falling edge, so a netlist's
  // flops take it only on their first clock edge. Each domain's reset checks
  // start one edge later.
  bit core_started   = 1'b0;
  bit ingest_started = 1'b0;
  bit apb_started    = 1'b0;

  always @(posedge clk_core) begin
    if (core_in_reset()) begin
      if (core_started && voxel_tvalid !== 1'b0)
        fail("voxel_tvalid high while the core is in reset");
      if (core_started && partial_tready !== 1'b0)
        fail("partial_tready high while the core is in reset");
      voxel_held = 1'b0;
    end else begin
      if (voxel_held && (voxel_tvalid !== 1'b1 || voxel_tdata !== voxel_held_data ||
                         voxel_tlast !== voxel_held_last))
        fail("voxel port changed while voxel_tready was low");
      if (voxel_tvalid === 1'b1 && voxel_tready)
        take_voxel();
      voxel_held      = voxel_tvalid === 1'b1 && !voxel_tready;
      voxel_held_data = voxel_tdata;
      voxel_held_last = voxel_tlast;
    end
    core_started = 1'b1;
  end

  function automatic void take_voxel();
    PassRecord   record;
    logic [31:0] expected;
    int          index;
    voxels_transferred++;
    last_voxel_cycle = core_cycle;
    if (expected_data.size() == 0) begin
      fail($sformatf("voxel %h transferred with none expected", voxel_tdata));
      return;
    end
    expected = expected_data.pop_front();
    record   = passes[expected_pass.pop_front()];
    index    = expected_index.pop_front();
    if (voxel_tdata !== expected)
      fail($sformatf("%s is %h, expected %h", voxel_name(record, index), voxel_tdata, expected));
    if (voxel_tlast !== (index == record.voxels - 1))
      fail($sformatf("%s has voxel_tlast %b", voxel_name(record, index), voxel_tlast));
    if (record.transferred == 0)
      record.first_cycle = core_cycle;
    record.last_cycle = core_cycle;
    record.transferred++;
    if (bank_hold && bank_hold_pass == record.id && record.transferred >= record.hold_release) begin
      bank_hold = 1'b0;
      bank_hold_pass = -1;
    end
  endfunction

  // ==========================================================================
  // Voxel backpressure
  // ==========================================================================

  int voxel_ready_percent = 100;
  bit voxel_hold          = 1'b0;

  always @(posedge clk_core)
    voxel_tready <= !voxel_hold && ($urandom_range(99) < voxel_ready_percent);

  // ==========================================================================
  // Partial voxel driver
  // ==========================================================================

  int partial_gap_percent = 0;
  int partial_credit      = -1;

  always @(posedge clk_core) begin
    bit holding;
    if (partial_tvalid && partial_tready && !core_in_reset())
      take_partial();
    holding = partial_tvalid && !partial_tready && partial_data.size() != 0;
    if (holding) begin
      partial_tdata <= partial_data[0];
    end else if (partial_data.size() != 0 && partial_credit != 0 &&
                 $urandom_range(99) >= partial_gap_percent) begin
      partial_tvalid <= 1'b1;
      partial_tdata  <= partial_data[0];
      partial_tlast  <= partial_index[0] == passes[partial_pass[0]].voxels - 1;
    end else begin
      partial_tvalid <= 1'b0;
    end
  end

  function automatic void take_partial();
    int pass_id;
    int earlier;
    if (partial_data.size() == 0) begin
      fail("partial taken with none offered");
      return;
    end
    pass_id = partial_pass[0];
    earlier = 0;
    foreach (expected_pass[n]) begin
      if (expected_pass[n] == pass_id)
        break;
      earlier++;
    end
    // A pass begins only once the last voxel of the pass before has left, so
    // its partials wait until no earlier voxel is outstanding
    if (earlier > 0)
      fail($sformatf("partial %0d of pass %s taken while %0d voxels of an earlier pass wait",
                     partial_index[0], passes[pass_id].name, earlier));
    void'(partial_data.pop_front());
    void'(partial_pass.pop_front());
    void'(partial_index.pop_front());
    partials_accepted++;
    last_partial_cycle = core_cycle;
    if (partial_credit > 0)
      partial_credit--;
  endfunction

  // ==========================================================================
  // Ingest driver and checks
  // ==========================================================================

  bit ingest_abort       = 1'b0;
  bit stream_running     = 1'b0;
  int beats_accepted     = 0;
  int ingest_gap_percent = 0;

  int ingest_edges_in_core_reset = 0;

  always @(posedge clk_ingest)
    ingest_edges_in_core_reset <= rst_core_n ? 0 : ingest_edges_in_core_reset + 1;

  always @(posedge clk_ingest) begin
    if (ingest_edges_in_core_reset >= 4 && ingest_tvalid && ingest_tready)
      fail("ingest beat taken while the core is in reset");
    if (ingest_in_reset() && ingest_tready !== 1'b0)
      fail("ingest_tready high while ingest is in reset");
    if (ingest_tvalid && ingest_tready && !ingest_in_reset()) begin
      beats_accepted++;
      if (bank_hold)
        fail("ingest beat taken while a complete load or its pass holds the banks");
    end
  end

  // Stream one load. The first beat is offered at once, so a caller can
  // present it in the first cycle after a reset. Drivers change inputs on
  // the falling edge and read only what the rising-edge monitors sampled,
  // because Verilator may resume a task after the design's flops have
  // updated on the same edge.
  task automatic stream_load(TraceLoad load);
    int taken;
    stream_running = 1'b1;
    for (int group = 0; group < GROUPS; group++) begin
      for (int index = 0; index < SAMPLES; index++) begin
        if (ingest_gap_percent != 0 && $urandom_range(99) < ingest_gap_percent) begin
          ingest_tvalid = 1'b0;
          ingest_tdata  = {$urandom, $urandom};
          repeat ($urandom_range(3, 1)) @(negedge clk_ingest);
        end
        ingest_tdata  = load.beat(group, index);
        ingest_tlast  = index == SAMPLES - 1;
        ingest_tvalid = 1'b1;
        taken = beats_accepted;
        while (beats_accepted == taken && !ingest_abort)
          @(negedge clk_ingest);
        if (ingest_abort)
          break;
      end
      if (ingest_abort)
        break;
    end
    ingest_tvalid = 1'b0;
    ingest_tlast  = 1'b0;
    if (!ingest_abort) begin
      bank_load      = load;
      load_ready     = queued_consumer < 0;
      bank_hold      = 1'b1;
      bank_hold_pass = queued_consumer;
      queued_consumer = -1;
    end
    stream_running = 1'b0;
  endtask

  function automatic TraceLoad next_load();
    TraceLoad load = new(load_number);
    load_number++;
    return load;
  endfunction

  task automatic load_traces();
    stream_load(next_load());
  endtask

  // The flag is set before the fork, so that a wait that follows at once
  // sees the stream running
  task automatic load_in_background(TraceLoad load = null);
    if (load == null)
      load = next_load();
    stream_running = 1'b1;
    fork
      stream_load(load);
    join_none
  endtask

  task automatic stop_stream();
    if (stream_running) begin
      ingest_abort = 1'b1;
      while (stream_running)
        @(negedge clk_ingest);
      ingest_abort = 1'b0;
    end
  endtask

  task automatic wait_stream(int limit_us);
    realtime limit = $realtime + limit_us * 1000.0;
    while (stream_running && $realtime < limit)
      @(negedge clk_ingest);
    if (stream_running)
      fatal("load stream did not complete");
  endtask

  // ==========================================================================
  // Raw-capture bus
  // ==========================================================================

  logic [127:0] raw_data_history  [2];
  logic         raw_valid_history [2];
  int           raw_history_depth = 0;

  always @(posedge clk_ingest) begin
    if (ingest_in_reset()) begin
      if (ingest_started && raw_out_valid !== 1'b0)
        fail("raw_out_valid high during the ingest reset");
    end else if (raw_history_depth >= 2) begin
      if (ingest_edges_out >= (test_mode ? 2 : 4) && raw_out_valid !== raw_valid_history[1])
        fail("raw_out_valid does not repeat raw_in_valid two cycles later");
      if (ingest_edges_out < 4 && raw_out_valid === 1'b1 && !raw_valid_history[1])
        fail("raw_out_valid high without raw_in_valid after the ingest reset");
      if (raw_out_valid === 1'b1 && raw_out_data !== raw_data_history[1])
        fail("raw_out_data does not repeat raw_in_data two cycles later");
    end
    raw_data_history[1]  = raw_data_history[0];
    raw_valid_history[1] = raw_valid_history[0];
    raw_data_history[0]  = raw_in_data;
    raw_valid_history[0] = raw_in_valid;
    if (raw_history_depth < 2)
      raw_history_depth++;
    raw_in_data  <= {$urandom, $urandom, $urandom, $urandom};
    raw_in_valid <= $urandom_range(1);
    ingest_started = 1'b1;
  end

  // ==========================================================================
  // APB checks and master
  // ==========================================================================

  always @(posedge clk_apb) begin
    if (apb_started && apb_in_reset() && apb_pready !== 1'b0)
      fail("apb_pready high while the APB logic is in reset");
    if (apb_started && !rst_apb_n && irq !== 1'b0)
      fail("irq high during the APB reset");
    apb_started = 1'b1;
  end

  localparam int APB_TIMEOUT = 200;

  bit          apb_aborted;
  int          apb_completed = 0;
  logic [31:0] apb_noise     = 32'h1234_5678;
  logic [31:0] apb_sampled_rdata;
  logic        apb_sampled_error;

  always @(posedge clk_apb)
    if (rst_apb_n && apb_psel && apb_penable && apb_pready === 1'b1) begin
      apb_sampled_rdata = apb_prdata;
      apb_sampled_error = apb_pslverr;
      apb_completed++;
    end

  // One transfer, driven on the falling edge. With align cleared, the setup
  // phase starts at once. A read drives noise on apb_pwdata, from a generator
  // apart from $urandom so that the other stimulus keeps its sequence.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, input bit align = 1'b1);
    int waited = 0;
    int done;
    while (!rst_apb_n)
      @(negedge clk_apb);
    if (align)
      @(negedge clk_apb);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_noise   = apb_noise * 32'd1664525 + 32'd1013904223;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : apb_noise;
    @(posedge clk_apb);
    @(negedge clk_apb);
    apb_penable = 1'b1;
    apb_aborted = 1'b0;
    rdata = '0;
    error = 1'b0;
    done = apb_completed;
    forever begin
      @(negedge clk_apb);
      if (apb_completed != done) begin
        rdata = apb_sampled_rdata;
        error = apb_sampled_error;
        break;
      end
      if (!rst_apb_n || apb_psel == 1'b0) begin
        apb_aborted = 1'b1;
        break;
      end
      waited++;
      if (waited > APB_TIMEOUT)
        fatal($sformatf("APB access to %h hangs", address));
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0,
                           bit align = 1'b1);
    logic [31:0] rdata;
    bit          error;
    apb_transfer(1'b1, address, data, rdata, error, align);
    if (!apb_aborted && error !== expect_error)
      fail($sformatf("APB write %h to %h ended with pslverr %b", data, address, error));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0,
                          input bit align = 1'b1);
    bit error;
    apb_transfer(1'b0, address, '0, data, error, align);
    if (!apb_aborted && error !== expect_error)
      fail($sformatf("APB read of %h ended with pslverr %b", address, error));
    if (!apb_aborted && error && data !== '0)
      fail($sformatf("APB read of %h with pslverr returned %h", address, data));
  endtask

  task automatic apb_check(logic [11:0] address, logic [31:0] expected, string what,
                           bit align = 1'b1);
    logic [31:0] data;
    apb_read(address, data, 1'b0, align);
    if (data !== expected)
      fail($sformatf("%s reads %h, expected %h", what, data, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(ADDR_STATUS, status);
  endtask

  // ==========================================================================
  // Software sequences
  // ==========================================================================

  task automatic program_table();
    for (int e = 0; e < ELEMENTS; e++) begin
      apb_write(table_address(e, 1'b0), geometry.low_word(e));
      apb_write(table_address(e, 1'b1), geometry.high_word(e));
    end
  endtask

  task automatic check_table_word(int element);
    apb_check(table_address(element, 1'b0), geometry.low_word(element),
              $sformatf("TABLE_LOW[%0d]", element));
    apb_check(table_address(element, 1'b1), geometry.high_word(element),
              $sformatf("TABLE_HIGH[%0d]", element));
  endtask

  task automatic program_pass(PassSettings s);
    apb_write(ADDR_PASS_SHAPE, s.shape_word());
    apb_write(ADDR_TANGENT_X, s.tangent_x_word());
    apb_write(ADDR_TANGENT_Y, s.tangent_y_word());
    apb_write(ADDR_DEPTH, s.depth_word());
    for (int p = 0; p < PAIRS; p++) begin
      apb_write(pair_select_address(p), s.select_word(p));
      apb_write(pair_gain_address(p), s.gain_word(p));
    end
  endtask

  // Reads follow each other with no idle cycle, to keep the checks short
  task automatic check_settings(PassSettings s, string what);
    apb_check(ADDR_PASS_SHAPE, s.shape_word(), {"PASS_SHAPE ", what}, 1'b0);
    apb_check(ADDR_TANGENT_X, s.tangent_x_word(), {"TANGENT_X ", what}, 1'b0);
    apb_check(ADDR_TANGENT_Y, s.tangent_y_word(), {"TANGENT_Y ", what}, 1'b0);
    apb_check(ADDR_DEPTH, s.depth_word(), {"DEPTH ", what}, 1'b0);
    for (int p = 0; p < PAIRS; p++) begin
      apb_check(pair_select_address(p), s.select_word(p), $sformatf("PAIR_SELECT[%0d] %s", p, what), 1'b0);
      apb_check(pair_gain_address(p), s.gain_word(p), $sformatf("PAIR_GAIN[%0d] %s", p, what), 1'b0);
    end
  endtask

  // Every readable register at its reset value. STATUS is read last, when
  // CORE_RESET and BUSY have settled after a core reset released with it.
  task automatic check_reset_values(string what, logic [31:0] status_ignore = '0);
    logic [31:0] status;
    apb_check(ADDR_ID, ID_VALUE, {"ID after ", what});
    apb_check(ADDR_IRQ_ENABLE, 32'h0, {"IRQ_ENABLE after ", what}, 1'b0);
    apb_check(ADDR_PASS_SHAPE, 32'h0, {"PASS_SHAPE after ", what}, 1'b0);
    apb_check(ADDR_TANGENT_X, 32'h0, {"TANGENT_X after ", what}, 1'b0);
    apb_check(ADDR_TANGENT_Y, 32'h0, {"TANGENT_Y after ", what}, 1'b0);
    apb_check(ADDR_DEPTH, 32'h0, {"DEPTH after ", what}, 1'b0);
    for (int p = 0; p < PAIRS; p++) begin
      apb_check(pair_select_address(p), 32'h0, $sformatf("PAIR_SELECT[%0d] after %s", p, what), 1'b0);
      apb_check(pair_gain_address(p), 32'h0, $sformatf("PAIR_GAIN[%0d] after %s", p, what), 1'b0);
    end
    apb_read(ADDR_STATUS, status, 1'b0, 1'b0);
    if ((status & ~status_ignore) !== 32'h0)
      fail($sformatf("STATUS after %s reads %h, expected 0 outside %h", what, status, status_ignore));
  endtask

  // Every bit of every read-write register set, so that a reset shows on each
  task automatic set_all_registers();
    apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 1'b0, 1'b0);
    apb_write(ADDR_PASS_SHAPE, 32'hFFFF_FFFF, 1'b0, 1'b0);
    apb_write(ADDR_TANGENT_X, 32'hFFFF_FFFF, 1'b0, 1'b0);
    apb_write(ADDR_TANGENT_Y, 32'hFFFF_FFFF, 1'b0, 1'b0);
    apb_write(ADDR_DEPTH, 32'hFFFF_FFFF, 1'b0, 1'b0);
    for (int p = 0; p < PAIRS; p++) begin
      apb_write(pair_select_address(p), 32'hFFFF_FFFF, 1'b0, 1'b0);
      apb_write(pair_gain_address(p), 32'hFFFF_FFFF, 1'b0, 1'b0);
    end
  endtask

  task automatic write_start(bit expect_refused = 1'b0);
    apb_write(ADDR_CONTROL, 32'h1, expect_refused);
  endtask

  // START for a pass that begins at once on the complete load
  task automatic start_now(PassRecord record, bit push_partials = 1'b1);
    expect_pass(record, push_partials);
    bank_hold_pass = record.id;
    load_ready = 1'b0;
    write_start();
  endtask

  task automatic wait_transferred(PassRecord record, int count, int limit_cycles);
    int waited = 0;
    while (record.transferred < count && waited < limit_cycles) begin
      @(negedge clk_core);
      waited++;
    end
    if (record.transferred < count)
      fatal($sformatf("pass %s: %0d of %0d voxels after %0d cycles", record.name,
                      record.transferred, count, limit_cycles));
  endtask

  task automatic wait_pass(PassRecord record);
    wait_transferred(record, record.voxels, 4 * record.voxels + 20000);
  endtask

  // Wait for irq and check that exactly the given sticky bits are set, then
  // clear them
  task automatic expect_end(logic [2:0] sticky, string what, int limit_cycles = 20000);
    logic [31:0] status;
    int          waited = 0;
    while (irq !== 1'b1 && waited < limit_cycles) begin
      @(posedge clk_apb);
      waited++;
    end
    if (irq !== 1'b1) begin
      read_status(status);
      fatal($sformatf("%s: no irq, STATUS %h", what, status));
    end
    read_status(status);
    if (status[2:0] !== sticky)
      fail($sformatf("%s: STATUS sticky bits %b, expected %b", what, status[2:0], sticky));
    apb_write(ADDR_STATUS, {29'd0, status[2:0]});
    apb_cycles(2);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq still high after the sticky bits were cleared", what));
  endtask

  task automatic expect_sticky(logic [2:0] sticky, string what);
    logic [31:0] status;
    read_status(status);
    if (status[2:0] !== sticky)
      fail($sformatf("%s: STATUS sticky bits %b, expected %b", what, status[2:0], sticky));
    if (status[2:0] != 0)
      apb_write(ADDR_STATUS, {29'd0, status[2:0]});
  endtask

  task automatic expect_idle_status(string what);
    logic [31:0] status;
    read_status(status);
    if (status[STATUS_PENDING] || status[STATUS_RUNNING])
      fail($sformatf("%s: STATUS %h shows a pass pending or running", what, status));
  endtask

  // A complete pass on the present load, checked voxel by voxel
  task automatic run_pass(PassRecord record);
    if (!record.settings.first && record.partials.size() == 0)
      random_partials(record);
    program_pass(record.settings);
    start_now(record);
    wait_pass(record);
    expect_end(3'b001, $sformatf("pass %s", record.name));
  endtask

  // A pass must not start, nor any voxel appear, for a rejected START
  task automatic expect_rejected(PassSettings s, int rule, string what);
    int earlier_count = voxels_transferred;
    if (s.broken_rules(geometry) != (1 << (rule - 1)))
      fatal($sformatf("%s: settings break rules %b", what, s.broken_rules(geometry)));
    program_pass(s);
    write_start();
    timed_table_read("during the settings check");
    expect_end(3'b100, what, 2000);
    expect_idle_status(what);
    core_cycles(200);
    if (voxels_transferred != earlier_count)
      fail($sformatf("%s: voxels transferred for a rejected pass", what));
  endtask

  function automatic void require_legal(PassSettings s, string what);
    if (s.broken_rules(geometry) != 0)
      fatal($sformatf("%s: bench settings break rules %b", what, s.broken_rules(geometry)));
  endfunction

  // ==========================================================================
  // Stimulus shapes
  // ==========================================================================

  // Rays of depth step one unit from 30 units, a random cone within +-0.7
  function automatic PassSettings standard_settings(int cols, int rows, int depths, bit first);
    PassSettings s = new;
    s.random_cone(cols, rows, depths, 480, 16);
    s.random_pairs(50 * 64);
    s.first = first;
    require_legal(s, "standard");
    return s;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  realtime core_reset_time = -1.0e9;

  task automatic assert_resets(bit core, bit ingest, bit apb);
    off_edge();
    if (core)
      rst_core_n = 1'b0;
    if (ingest)
      rst_ingest_n = 1'b0;
    if (apb)
      rst_apb_n = 1'b0;
    if (core) begin
      flush_core();
      bank_hold  = 1'b0;
      load_ready = 1'b0;
      core_reset_time = $realtime;
    end
    if (ingest) begin
      ingest_abort = 1'b1;
      if (bank_hold_pass < 0)
        bank_hold = 1'b0;
      load_ready = 1'b0;
    end
    if (apb) begin
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  task automatic release_resets(bit core, bit ingest, bit apb);
    off_edge();
    if (core)
      rst_core_n = 1'b1;
    if (ingest)
      rst_ingest_n = 1'b1;
    if (apb)
      rst_apb_n = 1'b1;
    if (ingest) begin
      while (stream_running)
        #0.01ns;
      ingest_abort = 1'b0;
    end
  endtask

  task automatic pulse_resets(bit core, bit ingest, bit apb, realtime length_ns = 200.0);
    assert_resets(core, ingest, apb);
    #(length_ns * 1ns);
    release_resets(core, ingest, apb);
  endtask

  // After an APB reset the bench checks the reset values and sets its
  // registers again. No register is written between the reset and this.
  task automatic restore_apb(string what, logic [31:0] status_ignore = '0);
    apb_cycles(3);
    check_reset_values(what, status_ignore);
    apb_write(ADDR_IRQ_ENABLE, 32'h7);
  endtask

  // ==========================================================================
  // Bring-up
  // ==========================================================================

  task automatic bring_up();
    geometry = new;
    geometry.make_ring(400);
    model = new(geometry);
    #(250ns);
    release_resets(1'b1, 1'b1, 1'b1);
    apb_cycles(4);
    apb_check(ADDR_ID, ID_VALUE, "ID");
    check_reset_values("the bring-up reset");
    begin
      begin
        fork_done_0 = 0;
        fork
          begin
            program_table();
            fork_done_0++;
          end
          begin
            load_traces();
            fork_done_0++;
          end
        join_none
        wait (fork_done_0 == 2);
      end
    end
    apb_write(ADDR_IRQ_ENABLE, 32'h7);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Sustained pass of 8 rays by 256 depths, every pair, no backpressure
  task automatic test_workload();
    PassSettings s = standard_settings(4, 2, 256, 1'b0);
    PassRecord   record = new_pass("workload", s, bank_load);
    longint      span;
    longint      rate;
    run_pass(record);
    span = record.last_cycle - record.first_cycle;
    rate = (span > 0) ? (1000 * longint'(record.voxels - 1)) / span : 0;
    $display("FIGURE voxels_per_kcycle %0d", rate);
    note($sformatf("%0d voxels in %0d cycles from first to last", record.voxels, span));
    if (rate < 999)
      fail($sformatf("voxels_per_kcycle %0d is below 999", rate));
  endtask

  // Starve the partial stream in mid-pass so that each partial gates issue
  task automatic test_latency();
    PassSettings s = standard_settings(2, 1, 256, 1'b0);
    PassRecord   record = new_pass("latency", s, bank_load);
    longint      worst = 0;
    longint      latency;
    int          accepted;
    random_partials(record);
    program_pass(record.settings);
    partial_credit = 200;
    start_now(record);
    wait_transferred(record, 200, 20000);
    core_cycles(8);
    for (int n = 0; n < 12; n++) begin
      accepted = partials_accepted;
      partial_credit = 1;
      while (partials_accepted == accepted)
        @(negedge clk_core);
      wait_transferred(record, 201 + n, 200);
      latency = record.last_cycle - last_partial_cycle;
      if (latency != 17)
        fail($sformatf("partial %0d reached the voxel port after %0d cycles, not 17", n, latency));
      if (latency > worst)
        worst = latency;
      core_cycles(1 + n % 4);
    end
    partial_credit = -1;
    wait_pass(record);
    expect_end(3'b001, "latency pass");
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > 20)
      fail($sformatf("latency_cycles %0d is above 20", worst));
  endtask

  // Random voxel backpressure and a late partial stream
  task automatic test_backpressure();
    PassSettings s;
    PassRecord   record;
    logic [31:0] status;
    s = standard_settings(3, 2, 96, 1'b0);
    record = new_pass("backpressure", s, bank_load);
    voxel_ready_percent = 55;
    partial_gap_percent = 70;
    begin
      begin
        fork_done_1 = 0;
        fork
          begin
            run_pass(record);
            fork_done_1++;
          end
          begin
            for (int n = 0; n < 6; n++) begin
              core_cycles($urandom_range(300, 100));
              voxel_hold = 1'b1;
              core_cycles($urandom_range(120, 40));
              voxel_hold = 1'b0;
            end
            fork_done_1++;
          end
        join_none
        wait (fork_done_1 == 2);
      end
    end
    // Beats with gaps that carry noise
    ingest_gap_percent = 30;
    load_traces();
    ingest_gap_percent = 0;

    // The pass runs until its last voxel has left the full voxel FIFO
    s = standard_settings(2, 2, 160, 1'b1);
    record = new_pass("first with backpressure", s, bank_load);
    voxel_ready_percent = 20;
    program_pass(record.settings);
    start_now(record);
    wait_transferred(record, record.voxels - 12, 4 * record.voxels + 20000);
    read_status(status);
    if (status[STATUS_DONE] || !status[STATUS_RUNNING])
      fail($sformatf("STATUS %h with voxels of the pass still in the voxel FIFO", status));
    wait_pass(record);
    expect_end(3'b001, record.name);
    voxel_ready_percent = 100;
    partial_gap_percent = 0;
  endtask

  // A full pass, then a pass with idle pairs and whole idle channels that
  // adds the first pass's voxels as partials
  task automatic test_idle();
    PassSettings s;
    PassRecord   full;
    PassRecord   idle;
    TraceLoad    second;
    int          idle_partition;
    s = standard_settings(2, 2, 64, 1'b1);
    full = new_pass("all active", s, bank_load);
    program_pass(full.settings);
    start_now(full);
    load_in_background();
    wait_stream(200);
    wait_pass(full);
    expect_end(3'b001, "all active");

    second = bank_load;
    s = s.copy();
    s.first = 1'b0;
    s.random_pairs(50 * 64);
    idle_partition = $urandom_range(PARTITIONS - 1);
    for (int p = 0; p < PAIRS; p++) begin
      if (p / PAIR_CHANNELS == idle_partition || p % PAIR_CHANNELS == PAIR_CHANNELS - 1)
        s.active[p] = 1'b0;
      if ($urandom_range(3) == 0)
        s.active[p] = 1'b0;
    end
    s.active[(idle_partition + 1) % PARTITIONS * PAIR_CHANNELS] = 1'b1;
    idle = new_pass("idle pairs", s, second);
    for (int v = 0; v < idle.voxels; v++)
      idle.partials.push_back(full.sums[v]);
    run_pass(idle);

    // A first pass must take no partial, even with one offered all along
    load_traces();
    s = standard_settings(1, 2, 64, 1'b1);
    full = new_pass("first with a partial offered", s, bank_load);
    s = standard_settings(1, 1, 32, 1'b0);
    s.first = 1'b0;
    program_pass(full.settings);
    start_now(full);
    idle = new_pass("after first", s, bank_load);
    random_partials(idle);
    push_partial(idle, 0);
    wait_pass(full);
    expect_end(3'b001, "first with a partial offered");
    if (partial_data.size() != 1)
      fail("partial taken during a first pass");
    void'(partial_data.pop_front());
    void'(partial_pass.pop_front());
    void'(partial_index.pop_front());
    load_traces();
    idle = new_pass("after first", s, bank_load);
    run_pass(idle);
  endtask

  // ==========================================================================
  // Table access against the seed engine
  // ==========================================================================

  int table_read_idle  = 0;
  int table_read_count = 0;

  task automatic measure_table_read();
    longint started;
    for (int e = 0; e < 4; e++) begin
      started = apb_cycle;
      apb_check(table_address(e, 1'b1), geometry.high_word(e), $sformatf("TABLE_HIGH[%0d]", e));
      if (apb_cycle - started > table_read_idle)
        table_read_idle = int'(apb_cycle - started);
    end
    note($sformatf("table read takes %0d clk_apb cycles with the engine idle", table_read_idle));
  endtask

  // The engine leaves a free table cycle in every four, so a read that meets
  // a settings check or the seeds waits at most three core cycles more, two
  // clk_apb cycles at the most
  task automatic timed_table_read(string what);
    int     element;
    longint started;
    table_read_count++;
    element = (37 * table_read_count) % ELEMENTS;
    started = apb_cycle;
    apb_check(table_address(element, 1'b0), geometry.low_word(element),
              $sformatf("TABLE_LOW[%0d] %s", element, what));
    if (apb_cycle - started > table_read_idle + 2)
      fail($sformatf("table read %s took %0d clk_apb cycles, %0d with the engine idle",
                     what, apb_cycle - started, table_read_idle));
  endtask

  // Reads, and writes of the words a pass uses with their own values, while
  // the pass computes its seeds
  task automatic table_traffic(PassRecord record, int count);
    int element;
    for (int n = 0; n < count; n++) begin
      timed_table_read("during a pass");
      element = record.settings.tx_element[n % PAIRS];
      apb_write(table_address(element, 1'b1), geometry.high_word(element));
      element = record.settings.rx_element[n % PAIRS];
      apb_write(table_address(element, 1'b0), geometry.low_word(element));
    end
  endtask

  // Every leg on the element nearest the centre, save the first or the last
  // leg of the check, which takes the farthest element. Z0 falls between
  // the two radii, so only that leg breaks rule 3.
  task automatic rule_3_one_leg(PassSettings base, bit last);
    PassSettings s = base.copy();
    int          inner = 0;
    int          outer = 0;
    for (int e = 1; e < ELEMENTS; e++) begin
      if (geometry.r8[e] < geometry.r8[inner])
        inner = e;
      if (geometry.r8[e] > geometry.r8[outer])
        outer = e;
    end
    for (int p = 0; p < PAIRS; p++) begin
      s.tx_element[p] = inner;
      s.rx_element[p] = inner;
    end
    if (last)
      s.rx_element[PAIRS - 1] = outer;
    else
      s.tx_element[0] = outer;
    s.z0 = int'(isqrt(geometry.r8[outer] - 1));
    expect_rejected(s, 3, last ? "rule 3, last leg only" : "rule 3, first leg only");
  endtask

  // One broken rule per START, then legal passes on the same load
  task automatic test_settings();
    PassSettings base;
    PassSettings s;
    PassRecord   record;
    int          target;
    longint      d6;

    base = standard_settings(4, 2, 32, 1'b1);
    measure_table_read();

    s = base.copy();
    s.tx0 = 0;
    s.dtx = 171;
    s.cols = 4;
    s.dz = 8;
    expect_rejected(s, 1, "rule 1, last ray tangent 513");
    s = base.copy();
    s.ty0 = -513;
    s.dty = 200;
    s.dz = 8;
    expect_rejected(s, 1, "rule 1, first ray tangent -513");
    s = base.copy();
    s.tx0 = -1100;
    s.dtx = 0;
    s.dz = 8;
    expect_rejected(s, 1, "rule 1, tangents of -1100");
    s = base.copy();
    s.depths = 256;
    s.dz = 32;
    s.z0 = 16384 - 255 * 32;
    expect_rejected(s, 2, "rule 2, last depth 16384");
    s = base.copy();
    s.z0 = 200;
    expect_rejected(s, 3, "rule 3, first depth inside the ring");
    rule_3_one_leg(base, 1'b0);
    rule_3_one_leg(base, 1'b1);
    s = base.copy();
    s.depths = 8;
    s.cols = 1;
    s.rows = 1;
    s.tx0 = 1;
    s.ty0 = 0;
    s.dz = 64;
    expect_rejected(s, 4, "rule 4, DZ 64 with a tangent of 1/256");

    // Short rays at the step limit, on the load kept through the rejections
    s = base.copy();
    s.cols = 4;
    s.rows = 3;
    s.depths = 16;
    s.z0 = 450;
    s.dz = 48;
    s.tx0 = -160;
    s.dtx = 106;
    s.ty0 = 150;
    s.dty = -150;
    s.first = 1'b0;
    require_legal(s, "short rays");
    record = new_pass("short rays", s, bank_load);
    random_partials(record);
    program_pass(record.settings);
    start_now(record);
    table_traffic(record, 12);
    wait_pass(record);
    expect_end(3'b001, "short rays");

    // Delays placed on index 1022, 1023 and below zero
    load_traces();
    s = base.copy();
    s.cols = 2;
    s.rows = 2;
    s.depths = 64;
    s.z0 = 480;
    s.dz = 60;
    s.tx0 = -60;
    s.dtx = 120;
    s.ty0 = 60;
    s.dty = -120;
    s.first = 1'b1;
    s.random_pairs(0);
    for (int p = 0; p < PAIRS; p++) begin
      s.offset[p] = 0;
      if (p % 2 == 0) begin
        target = (p % 4 == 0) ? 1022 : 1023;
        for (int k = 40; k < 64; k++) begin
          d6 = model.delay4(s, p, 0, 0, k) * 4;
          if (target * 64 + 32 - d6 <= 32767) begin
            s.offset[p] = int'(target * 64 + 32 - d6);
            break;
          end
        end
      end else begin
        d6 = model.delay4(s, p, 0, 0, 0) * 4;
        s.offset[p] = int'(-32 - d6);
      end
    end
    require_legal(s, "delay edges");
    model.clear_counts();
    record = new_pass("delay edges", s, bank_load);
    note($sformatf("delay edges: %0d at 1022, %0d at 1023, %0d beyond, %0d negative",
                   model.delay_index_1022, model.delay_index_1023, model.delay_beyond,
                   model.delay_negative));
    if (model.delay_index_1022 == 0 || model.delay_index_1023 == 0 || model.delay_negative == 0)
      fatal("delay edges: the settings miss an edge case");
    run_pass(record);

    // Full column and row counts, with partials
    load_traces();
    s = base.copy();
    s.cols = 64;
    s.rows = 1;
    s.depths = 3;
    s.tx0 = -504;
    s.dtx = 16;
    s.first = 1'b0;
    require_legal(s, "64 columns");
    record = new_pass("64 columns", s, bank_load);
    run_pass(record);

    load_traces();
    s = base.copy();
    s.cols = 1;
    s.rows = 64;
    s.depths = 3;
    s.ty0 = 504;
    s.dty = -16;
    s.first = 1'b0;
    require_legal(s, "64 rows");
    record = new_pass("64 rows", s, bank_load);
    run_pass(record);

    // Rays from 525 units deep, so every seed distance is above 512 units.
    // Offsets near -512 units keep the delays inside the trace.
    load_traces();
    s = base.copy();
    s.cols = 2;
    s.rows = 2;
    s.depths = 64;
    s.z0 = 8400;
    s.dz = 16;
    s.tx0 = -60;
    s.dtx = 120;
    s.ty0 = 60;
    s.dty = -120;
    s.first = 1'b1;
    for (int p = 0; p < PAIRS; p++)
      s.offset[p] = -32768 + int'($urandom_range(3200));
    require_legal(s, "deep rays");
    model.clear_counts();
    record = new_pass("deep rays", s, bank_load);
    if (model.delay_beyond != 0 || model.delay_index_1023 != 0 || model.delay_negative != 0)
      fatal("deep rays: delays leave the trace");
    run_pass(record);
  endtask

  // ==========================================================================
  // Long distances and exact distance steps
  // ==========================================================================

  // Table words of this run only, written over APB and into the model
  task automatic set_element(int element, int ex, int ey);
    geometry.ex[element] = ex;
    geometry.ey[element] = ey;
    geometry.r8[element] = longint'(ex) * ex + longint'(ey) * ey;
    apb_write(table_address(element, 1'b0), geometry.low_word(element));
    apb_write(table_address(element, 1'b1), geometry.high_word(element));
  endtask

  function automatic bit delay_in_trace(PassSettings s, int p, int i, int j, int k);
    longint tau4 = model.delay4(s, p, i, j, k);
    return tau4 >= 0 && (tau4 >>> 4) <= LAST_INDEX;
  endfunction

  // A voxel whose D2 lies within 2^-15 of a d6 step, above it or below it
  typedef struct {
    int element;
    int i;
    int j;
    int k;
    bit below;
  } StepVoxel;

  task automatic test_distance();
    PassSettings s;
    PassRecord   record;
    StepVoxel    below [$];
    StepVoxel    above [$];
    StepVoxel    hit;
    longint      d2;
    longint      root;
    longint      tau6;
    int          count;
    logic [31:0] far_sums [$];
    int          waited;
    int          draws;

    // Transmit seeds just above 1,024 units with delays inside the trace.
    // Z0 equals the radius of the far elements, which lie opposite the rays,
    // and the receive elements lie beneath them, so that an offset near -512
    // units brings the pair back below index 1,022.
    for (int m = 0; m < 4; m++) begin
      set_element(m, -5280 + 32 * m, 16 * m);
      set_element(4 + m, 5280 - 32 * m, -16 * m);
    end
    s = new;
    s.first  = 1'b1;
    s.cols   = 2;
    s.rows   = 2;
    s.depths = 8;
    s.tx0    = 512;
    s.dtx    = -4;
    s.ty0    = -8;
    s.dty    = 16;
    s.z0     = 5280;
    s.dz     = 8;
    s.random_pairs(0);
    for (int p = 0; p < PAIRS; p++) begin
      s.tx_element[p] = p % 4;
      s.rx_element[p] = 4 + p / 4;
      tau6 = model.leg_d6(s, s.tx_element[p], 0, 0, 0) + model.leg_d6(s, s.rx_element[p], 0, 0, 0);
      s.offset[p] = int'(max_longint(-32768, 1000 * 64 - tau6));
    end
    require_legal(s, "seeds above 1,024 units");
    count = 0;
    for (int p = 0; p < PAIRS; p++)
      if (model.leg_d6(s, s.tx_element[p], 1, 1, 0) >= 1024 * 64 && delay_in_trace(s, p, 1, 1, 0))
        count++;
    if (count != PAIRS)
      fatal($sformatf("seeds above 1,024 units: %0d pairs reach the trace", count));
    record = new_pass("seeds above 1,024 units", s, bank_load);
    run_pass(record);

    // Transmit legs that pass 2,048 units. The first ray runs at a tangent
    // of 1 above the near element, with delays inside the trace, and the
    // second at a tangent of 2, away from the far element.
    set_element(8, -10368, 0);
    set_element(9, 10368, 0);
    load_traces();
    s = new;
    s.first  = 1'b0;
    s.cols   = 2;
    s.rows   = 1;
    s.depths = 8;
    s.tx0    = 256;
    s.dtx    = 256;
    s.ty0    = 0;
    s.dty    = 0;
    s.z0     = 10368;
    s.dz     = 16;
    s.random_pairs(0);
    for (int p = 0; p < PAIRS; p++) begin
      s.tx_element[p] = (p % 3 == 1) ? 8 : 9;
      s.rx_element[p] = (p % 3 == 2) ? 8 : 9;
      s.offset[p] = -32768 + int'($urandom_range(640));
    end
    require_legal(s, "transmit legs beyond 2,048 units");
    count = 0;
    for (int p = 0; p < PAIRS; p += 3)
      if (delay_in_trace(s, p, 0, 0, 0))
        count++;
    if (count != PAIRS / 3 || model.leg_d6(s, 8, 1, 0, 0) < 2048 * 64)
      fatal("transmit legs beyond 2,048 units: the settings miss a case");
    record = new_pass("transmit legs beyond 2,048 units", s, bank_load);
    run_pass(record);

    // Voxels at a d6 step, found by search among small elements and short
    // distances. Each pair takes one on its transmit leg, with an offset that
    // turns a one-step error of d6 into a step of tau4. A draw of elements
    // and tangents can hold too few such voxels, so it is drawn again, in
    // the model alone, before the table is written.
    s = new;
    s.first  = 1'b1;
    s.cols   = 8;
    s.rows   = 4;
    s.depths = 64;
    s.dtx    = 43;
    s.dty    = -83;
    s.z0     = 64;
    s.dz     = 3;
    draws = 0;
    do begin
      for (int e = 10; e < ELEMENTS; e++) begin
        geometry.ex[e] = $signed($urandom_range(90)) - 45;
        geometry.ey[e] = $signed($urandom_range(90)) - 45;
        geometry.r8[e] = longint'(geometry.ex[e]) * geometry.ex[e] + longint'(geometry.ey[e]) * geometry.ey[e];
      end
      s.tx0 = -150 + int'($urandom_range(20));
      s.ty0 = 120 + int'($urandom_range(20));
      above.delete();
      below.delete();
      for (int e = 10; e < ELEMENTS; e++)
        for (int j = 0; j < s.rows; j++)
          for (int i = 0; i < s.cols; i++)
            for (int k = 1; k < s.depths; k++) begin
              d2   = model.leg_d2(s, e, i, j, k);
              root = isqrt(d2 >>> 12);
              if (d2 - 4096 * root * root < 512)
                above.push_back('{e, i, j, k, 1'b0});
              else if (4096 * (root + 1) * (root + 1) - d2 <= 512)
                below.push_back('{e, i, j, k, 1'b1});
            end
      draws++;
      note($sformatf("d6 steps, draw %0d: %0d voxels just above a step, %0d just below",
                     draws, above.size(), below.size()));
    end while ((above.size() < PAIRS / 2 || below.size() < PAIRS / 2) && draws < 8);
    if (above.size() < PAIRS / 2 || below.size() < PAIRS / 2)
      fatal("d6 steps: too few voxels near a step");
    for (int e = 10; e < ELEMENTS; e++)
      set_element(e, geometry.ex[e], geometry.ey[e]);
    load_traces();
    s.random_pairs(0);
    for (int p = 0; p < PAIRS; p++) begin
      hit = (p % 2 == 0) ? above[p / 2] : below[p / 2];
      s.tx_element[p] = hit.element;
      s.rx_element[p] = 10 + $urandom_range(ELEMENTS - 11);
      s.weight[p] = (p % 4 < 2) ? 32767 : -32768;
      tau6 = model.leg_d6(s, hit.element, hit.i, hit.j, hit.k)
           + model.leg_d6(s, s.rx_element[p], hit.i, hit.j, hit.k) + 64 * 200;
      s.offset[p] = 64 * 200 + int'(((hit.below ? 1 : 2) - tau6) & 3);
    end
    require_legal(s, "d6 steps");
    record = new_pass("d6 steps", s, bank_load);
    run_pass(record);

    // Receive leg beyond 4,096 units. Element 11 passes rule 3 at START and
    // is moved to the far corner of the array while the withheld partials
    // hold the first issue, so only the second ray's seeds read the new word
    // (interface specification, section 4). Pair 1's receive distance there
    // passes 4,096 units, with its delay beyond the trace.
    set_element(10, 0, 6400);
    set_element(11, 0, 6400);
    load_traces();
    s = new;
    s.first  = 1'b0;
    s.cols   = 2;
    s.rows   = 1;
    s.depths = 40;
    s.tx0    = 0;
    s.dtx    = 512;
    s.ty0    = 512;
    s.dty    = 0;
    s.z0     = 6400;
    s.dz     = 16;
    s.random_pairs(0);
    for (int p = 0; p < PAIRS; p++) begin
      s.tx_element[p] = 10;
      s.rx_element[p] = (p == 1) ? 11 : 10;
      s.offset[p] = -32768;
    end
    require_legal(s, "receive leg beyond 4,096 units");

    // Second ray on the far element
    geometry.ex[11] = -32768;
    geometry.ey[11] = -32768;
    geometry.r8[11] = 2 * longint'(32768) * 32768;
    model.pass_sums(s, bank_load, far_sums);
    if (model.leg_d2(s, 11, 1, 0, 0) >= (64'sd1 <<< 48) || model.leg_d6(s, 11, 1, 0, 0) >= 4096 * 64 ||
        model.leg_d6(s, 11, 1, 0, s.depths - 1) < 4096 * 64 ||
        model.delay4(s, 1, 1, 0, s.depths - 1) - 4096 * 16 > 16 * LAST_INDEX)
      fatal("receive leg beyond 4,096 units: the settings miss the case");
    geometry.ex[11] = 0;
    geometry.ey[11] = 6400;
    geometry.r8[11] = longint'(6400) * 6400;

    record = new_pass("receive leg beyond 4,096 units", s, bank_load);
    for (int v = s.depths; v < record.voxels; v++)
      record.sums[v] = far_sums[v];
    random_partials(record);
    program_pass(s);
    start_now(record, 1'b0);

    waited = 0;
    while (partial_tready !== 1'b1 && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (partial_tready !== 1'b1)
      fatal("receive leg beyond 4,096 units: first ray not seeded");
    set_element(11, -32768, -32768);
    for (int v = 0; v < record.voxels; v++)
      push_partial(record, v);
    wait_pass(record);
    expect_end(3'b001, "receive leg beyond 4,096 units");
  endtask


  // ==========================================================================
  // Shared steps of the reset and queue runs
  // ==========================================================================

  function automatic PassSettings short_settings(bit first);
    return standard_settings(2, 1, 16, first);
  endfunction

  // A complete load waits in the banks when this returns
  task automatic ensure_load();
    if (stream_running)
      wait_stream(400);
    if (!load_ready)
      load_traces();
  endtask

  // A short first pass that proves the design still works
  task automatic check_pass(string what);
    PassRecord record;
    ensure_load();
    record = new_pass(what, short_settings(1'b0), bank_load);
    run_pass(record);
  endtask

  task automatic expect_status_bit(int position, bit value, string what);
    logic [31:0] status;
    read_status(status);
    if (status[position] !== value)
      fail($sformatf("%s: STATUS %h, bit %0d should be %b", what, status, position, value));
  endtask

  // Write a register and check what reads back, twice, since a read must
  // change nothing
  task automatic check_register(logic [11:0] address, logic [31:0] mask, string what);
    logic [31:0] value = $urandom;
    apb_write(address, value);
    apb_check(address, value & mask, what);
    apb_check(address, value & mask, {what, " read again"});
  endtask

  task automatic check_registers();
    logic [11:0] unlisted [$];
    logic [31:0] data;
    apb_check(ADDR_ID, ID_VALUE, "ID");
    check_register(ADDR_IRQ_ENABLE, 32'h0000_0007, "IRQ_ENABLE");
    check_register(ADDR_PASS_SHAPE, 32'hFF3F_3F01, "PASS_SHAPE");
    check_register(ADDR_TANGENT_X, 32'hFFFF_FFFF, "TANGENT_X");
    check_register(ADDR_TANGENT_Y, 32'hFFFF_FFFF, "TANGENT_Y");
    check_register(ADDR_DEPTH, 32'hFFFF_FFFF, "DEPTH");
    for (int p = 0; p < PAIRS; p++) begin
      check_register(pair_select_address(p), 32'h8000_3F3F, $sformatf("PAIR_SELECT[%0d]", p));
      check_register(pair_gain_address(p), 32'hFFFF_FFFF, $sformatf("PAIR_GAIN[%0d]", p));
    end

    // Unlisted addresses end with pslverr, read zero and change nothing
    unlisted = '{12'h020, 12'h024, 12'h03C, 12'h0C0, 12'h100, 12'h3FC, 12'h600, 12'hFFC};
    if (PAIRS < 16) begin
      unlisted.push_back(pair_select_address(PAIRS));
      unlisted.push_back(pair_gain_address(15));
    end
    apb_write(ADDR_IRQ_ENABLE, 32'h5);
    foreach (unlisted[n]) begin
      apb_read(unlisted[n], data, 1'b1);
      apb_write(unlisted[n], 32'hFFFF_FFFF, 1'b1);
    end
    apb_check(ADDR_IRQ_ENABLE, 32'h5, "IRQ_ENABLE after writes to unlisted addresses");
    check_address_decode();

    // A write of 0 to CONTROL requests nothing
    apb_write(ADDR_CONTROL, 32'h0);
    apb_cycles(20);
    expect_idle_status("CONTROL written with 0");

    for (int e = 0; e < ELEMENTS; e++)
      check_table_word(e);
    apb_check(ADDR_STATUS, 32'h0, "STATUS with no pass");
    apb_write(ADDR_IRQ_ENABLE, 32'h7);
  endtask

  // Each unlisted address one bit away from a listed one. REJECTED is set
  // first, so that a write reaching STATUS clears it, and the settings are
  // made legal again, so that a write reaching CONTROL starts a pass whose
  // voxel nobody expects. The caller checks the table afterwards.
  task automatic check_address_decode();
    PassSettings s = new;
    logic [11:0] neighbours [$];
    logic [31:0] data;
    logic [31:0] status;
    int          waited;

    // One pass of one voxel, no active pair and a tangent of 600/256
    s.first  = 1'b1;
    s.cols   = 1;
    s.rows   = 1;
    s.depths = 1;
    s.tx0    = 600;
    s.dtx    = 0;
    s.ty0    = 0;
    s.dty    = 0;
    s.z0     = 0;
    s.dz     = 0;
    for (int p = 0; p < PAIRS; p++) begin
      s.active[p]     = 1'b0;
      s.tx_element[p] = 0;
      s.rx_element[p] = 0;
      s.weight[p]     = 0;
      s.offset[p]     = 0;
    end
    if (s.broken_rules(geometry) != 1)
      fatal($sformatf("address decode: settings break rules %b", s.broken_rules(geometry)));
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    program_pass(s);
    write_start();
    waited = 0;
    do begin
      read_status(status);
      waited++;
    end while (!status[STATUS_REJECTED] && waited < 100);
    if (status !== 32'h1 << STATUS_REJECTED)
      fatal($sformatf("address decode: STATUS %h after the rejected START", status));
    s.tx0 = 0;
    require_legal(s, "address decode");
    apb_write(ADDR_TANGENT_X, s.tangent_x_word());

    unlisted_neighbours(neighbours);
    note($sformatf("address decode: %0d unlisted neighbours of listed addresses", neighbours.size()));
    foreach (neighbours[n]) begin
      apb_read(neighbours[n], data, 1'b1, 1'b0);
      apb_write(neighbours[n], 32'hFFFF_FFFF, 1'b1, 1'b0);
    end

    apb_check(ADDR_ID, ID_VALUE, "ID after writes to unlisted neighbours");
    apb_check(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after writes to unlisted neighbours", 1'b0);
    check_settings(s, "after writes to unlisted neighbours");
    apb_check(ADDR_STATUS, 32'h1 << STATUS_REJECTED, "STATUS after writes to unlisted neighbours", 1'b0);
    apb_write(ADDR_STATUS, 32'h1 << STATUS_REJECTED);
  endtask

  // ==========================================================================
  // Queued and refused STARTs, beats after the last group, registers
  // ==========================================================================

  task automatic test_queue();
    PassSettings s;
    PassRecord   running;
    PassRecord   queued;
    PassRecord   waiting;
    TraceLoad    load;
    logic [31:0] status;
    int          waited;

    check_registers();

    // Beats offered after the last group must wait for a pass
    load = next_load();
    load_in_background(load);
    ingest_cycles(300);

    // A START while a pass runs is queued, and one more is refused
    running = new_pass("running", standard_settings(2, 2, 128, 1'b0), bank_load);
    random_partials(running);
    program_pass(running.settings);
    start_now(running);
    wait_transferred(running, 50, 5000);
    queued = new_pass("queued", standard_settings(2, 1, 64, 1'b0), load);
    random_partials(queued);
    program_pass(queued.settings);
    expect_pass(queued);
    queued_consumer = queued.id;
    write_start();
    read_status(status);
    if (!status[STATUS_PENDING] || !status[STATUS_RUNNING])
      fail($sformatf("queued START: STATUS %h should show PENDING and RUNNING", status));
    program_pass(standard_settings(1, 1, 8, 1'b1));
    write_start(1'b1);
    program_pass(standard_settings(3, 3, 32, 1'b0));
    wait_pass(running);
    expect_end(3'b001, "running pass");
    expect_status_bit(STATUS_PENDING, 1'b1, "queued pass waiting for its load");
    wait_stream(400);
    wait_pass(queued);
    expect_end(3'b001, "queued pass");
    expect_idle_status("after the queued pass");

    // A START before the load is complete waits, with irq masked
    load = next_load();
    s = standard_settings(2, 1, 32, 1'b1);
    waiting = new_pass("started before its load", s, load);
    program_pass(waiting.settings);
    expect_pass(waiting);
    queued_consumer = waiting.id;
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    write_start();
    program_pass(standard_settings(4, 4, 64, 1'b0));
    core_cycles(500);
    read_status(status);
    if (!status[STATUS_PENDING] || status[STATUS_RUNNING])
      fail($sformatf("START before the load: STATUS %h", status));
    if (waiting.transferred != 0)
      fail("pass began before its load was complete");
    stream_load(load);
    wait_pass(waiting);
    waited = 0;
    do begin
      read_status(status);
      waited++;
    end while (!status[STATUS_DONE] && waited < 50);
    if (status[2:0] !== 3'b001)
      fail($sformatf("pass started before its load: STATUS %h", status));
    if (irq !== 1'b0)
      fail("irq high with every enable clear");
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    apb_cycles(2);
    if (irq !== 1'b1)
      fail("irq low with DONE and its enable set");
    apb_write(ADDR_IRQ_ENABLE, 32'h6);
    apb_cycles(2);
    if (irq !== 1'b0)
      fail("irq high with DONE set and its enable clear");
    apb_write(ADDR_STATUS, 32'h1);
    apb_write(ADDR_IRQ_ENABLE, 32'h7);
    apb_check(ADDR_STATUS, 32'h0, "STATUS after DONE was cleared");
    check_pass("after the queue");
  endtask

  // ==========================================================================
  // Core reset alone
  // ==========================================================================

  // START written at a clk_apb falling edge that lies a quarter core cycle,
  // within 50 ps, after a clk_core rising edge. Every START at this phase
  // meets the same synchronizer outcomes, so its pass ends at the same
  // clk_apb edge.
  task automatic start_at_phase(output longint start_ps);
    logic [31:0] data;
    bit          error;
    int          waited = 0;
    do begin
      @(negedge clk_apb);
      waited++;
    end while (core_phase_error(core_half_ps / 2) > 50 && waited < 5000);
    if (waited >= 5000)
      fatal("no clk_apb edge at the START phase");
    start_ps = now_ps();
    apb_transfer(1'b1, ADDR_CONTROL, 32'h1, data, error, 1'b0);
    if (apb_aborted || error)
      fatal("START for the rejected pass refused");
  endtask

  // Core reset swept over the end of a rejected START
  task automatic rejected_end_resets();
    PassSettings settings;
    logic [31:0] status;
    longint      start_ps;
    longint      end_ps;
    longint      step_ps;
    longint      first_ps;
    longint      reset_ps;
    int          points;
    int          voxels;
    int          waited;
    int          aborted  = 0;
    int          rejected = 0;
    int          done     = 0;
    int          invalid  = 0;
    string       outcome;
    string       what;

    note("core reset swept over the end of a rejected start");
    settings = standard_settings(1, 1, 4, 1'b1);
    settings.tx0 = 600;
    if (settings.broken_rules(geometry) != 1)
      fatal($sformatf("rejected START sweep: settings break rules %b", settings.broken_rules(geometry)));
    program_pass(settings);

    // Pass end with no reset
    ensure_load();
    voxels = voxels_transferred;
    start_at_phase(start_ps);
    waited = 0;
    while (irq !== 1'b1 && waited < 2000) begin
      @(negedge clk_apb);
      waited++;
    end
    if (irq !== 1'b1)
      fatal("rejected START sweep: no irq for the pass without a reset");

    // REJECTED is set at the clk_apb edge that acts on the falling
    // acknowledge. irq follows one cycle later and is read half a cycle
    // after that.
    end_ps = now_ps() - start_ps - 3 * APB_HALF_PS;
    note($sformatf("rejected START ends %0.1f ns after its setup phase", end_ps / 1000.0));
    expect_end(3'b100, "rejected START with no reset", 10);
    expect_idle_status("rejected START with no reset");
    if (voxels_transferred != voxels)
      fail("rejected START with no reset: voxels transferred");

    // CORE_RESET reaches the APB side through an asynchronous flag and two
    // clk_apb flops, so a core reset asserted in the last two clk_apb cycles
    // before the end is not yet seen when the end is acted on, and the pass
    // result must keep its value through the reset. The sweep covers those
    // two cycles and one more on each side.
    step_ps  = core_half_ps / 2;
    first_ps = end_ps - 6 * APB_HALF_PS;
    points   = int'(8 * APB_HALF_PS / step_ps) + 1;

    for (int point = 0; point < points; point++) begin
      reset_ps = first_ps + point * step_ps;
      what = $sformatf("core reset %0.2f ns from the end of a rejected START",
                       (reset_ps - end_ps) / 1000.0);
      ensure_load();
      start_at_phase(start_ps);
      if (now_ps() > start_ps + reset_ps)
        fatal($sformatf("%s: START still in progress", what));
      #((start_ps + reset_ps - now_ps()) * 1ps);
      pulse_resets(1'b1, 1'b0, 1'b0, 200.0);

      // Wait out CORE_RESET
      waited = 0;
      do begin
        read_status(status);
        waited++;
      end while (status[STATUS_CORE_RESET] && waited < 20);
      if (status[STATUS_CORE_RESET])
        fatal($sformatf("%s: CORE_RESET still set", what));

      case (status[2:0])
        3'b010: begin
          outcome = "ABORTED";
          aborted++;
        end
        3'b100: begin
          outcome = "REJECTED";
          rejected++;
        end
        3'b001: begin
          outcome = "DONE";
          done++;
        end
        default: begin
          outcome = $sformatf("sticky bits %b", status[2:0]);
          invalid++;
        end
      endcase
      note($sformatf("%s: %s", what, outcome));
      if (point == 0 && status[2:0] !== 3'b010)
        fail($sformatf("%s: not ABORTED, so the sweep starts too late", what));
      if (point == points - 1 && status[2:0] !== 3'b100)
        fail($sformatf("%s: not REJECTED, so the sweep ends too early", what));
      if (status[STATUS_PENDING] || status[STATUS_RUNNING])
        fail($sformatf("%s: STATUS %h shows a pass pending or running", what, status));
      if (voxels_transferred != voxels)
        fail($sformatf("%s: voxels transferred for a rejected pass", what));

      // Known state for the next point
      if (status[2:0] != 0)
        apb_write(ADDR_STATUS, {29'd0, status[2:0]});
      apb_check(ADDR_STATUS, 32'h0, $sformatf("%s: STATUS once cleared", what));
    end

    note($sformatf("rejected START sweep: %0d points %0.3f ns apart, %0d ABORTED, %0d REJECTED",
                   points, step_ps / 1000.0, aborted, rejected));
    if (done != 0 || invalid != 0)
      fail($sformatf("rejected START sweep: %0d of %0d points in DONE, %0d in no sticky bit or two",
                     done, points, invalid));
    check_pass("after the rejected START sweep");
  endtask

  task automatic test_reset_core();
    PassRecord   running;
    PassRecord   queued;
    PassRecord   next;
    TraceLoad    load;
    logic [31:0] data;
    bit          error;
    longint      started;
    int          accepted;

    // Reset in mid-pass, with a START queued behind the pass
    running = new_pass("aborted", standard_settings(2, 2, 256, 1'b0), bank_load);
    random_partials(running);
    program_pass(running.settings);
    start_now(running);
    load = next_load();
    load_in_background(load);
    queued = new_pass("withdrawn", short_settings(1'b1), load);
    program_pass(queued.settings);
    write_start();
    wait_transferred(running, 300, 5000);
    next = new_pass("after the core reset", standard_settings(2, 1, 64, 1'b0), load);
    random_partials(next);
    assert_resets(1'b1, 1'b0, 1'b0);
    apb_cycles(3);
    expect_status_bit(STATUS_CORE_RESET, 1'b1, "during the core reset");
    write_start(1'b1);
    started = apb_cycle;
    apb_read(table_address(3, 1'b1), data, 1'b1);
    if (apb_cycle - started > 3)
      fail($sformatf("table read with CORE_RESET set took %0d cycles", apb_cycle - started));
    #(400ns);

    // The next pass's first partial is offered in the first core cycle
    release_resets(1'b1, 1'b0, 1'b0);
    for (int v = 0; v < next.voxels; v++)
      push_partial(next, v);
    partial_tdata  = next.partials[0];
    partial_tlast  = 1'b0;
    partial_tvalid = 1'b1;
    accepted = partials_accepted;
    apb_cycles(10);
    expect_status_bit(STATUS_CORE_RESET, 1'b0, "after the core reset");
    expect_sticky(3'b010, "core reset in mid-pass");
    expect_idle_status("queued START withdrawn by the core reset");
    wait_stream(400);
    core_cycles(2000);
    if (partials_accepted != accepted)
      fail("partial taken with no pass running");
    apb_check(ADDR_STATUS, 32'h0, "STATUS after the withdrawn START");
    program_pass(next.settings);
    start_now(next, 1'b0);
    wait_pass(next);
    expect_end(3'b001, "pass after the core reset");

    // Reset after DONE and before software reads STATUS
    note("reset after done and before software reads status");
    ensure_load();
    next = new_pass("done before the reset", short_settings(1'b1), bank_load);
    program_pass(next.settings);
    start_now(next);
    wait_pass(next);
    while (irq !== 1'b1)
      @(posedge clk_apb);
    pulse_resets(1'b1, 1'b0, 1'b0, 300.0);
    apb_cycles(6);
    if (irq !== 1'b1)
      fail("irq lost by a core reset after DONE");
    expect_sticky(3'b001, "core reset after DONE");

    // Table read in the first cycle of a core reset
    note("table read in the first cycle of a core reset");
    assert_resets(1'b1, 1'b0, 1'b0);
    started = apb_cycle;
    apb_transfer(1'b0, table_address(5, 1'b0), '0, data, error);
    if (!error || data !== '0)
      fail($sformatf("table read in a core reset: pslverr %b, data %h", error, data));
    if (apb_cycle - started > 6)
      fail($sformatf("table read in a core reset took %0d cycles", apb_cycle - started));
    #(200ns);
    release_resets(1'b1, 1'b0, 1'b0);
    apb_cycles(8);
    check_table_word(5);

    // Reset with a complete load and no pass consumes the load
    note("reset with a complete load and no pass consumes the load");
    ensure_load();
    ingest_cycles(50);
    pulse_resets(1'b1, 1'b0, 1'b0, 200.0);
    load_traces();
    expect_sticky(3'b000, "core reset with no pass");
    check_pass("after the load was consumed");

    // Reset while voxels wait in the voxel FIFO
    note("reset while voxels wait in the voxel fifo");
    ensure_load();
    next = new_pass("held in the FIFO", standard_settings(1, 1, 128, 1'b1), bank_load);
    program_pass(next.settings);
    voxel_hold = 1'b1;
    start_now(next);
    core_cycles(800);
    assert_resets(1'b1, 1'b0, 1'b0);
    voxel_hold = 1'b0;
    #(250ns);
    release_resets(1'b1, 1'b0, 1'b0);
    apb_cycles(10);
    expect_sticky(3'b010, "core reset with voxels in the FIFO");
    core_cycles(200);
    if (next.transferred != 0)
      fail("voxels transferred from an aborted pass");
    check_pass("after the FIFO was cleared");

    rejected_end_resets();
  endtask

  // ==========================================================================
  // Ingest reset alone
  // ==========================================================================

  task automatic test_reset_ingest();
    PassSettings s;
    PassRecord record;
    TraceLoad  load;
    int        start_beats;
    int        accepted;

    // Reset in mid-load, and a beat offered in the first cycle after it
    if (load_ready)
      check_pass("consume the first load");
    start_beats = beats_accepted;
    load_in_background();
    while (beats_accepted < start_beats + SAMPLES + 500)
      @(negedge clk_ingest);
    assert_resets(1'b0, 1'b1, 1'b0);
    #(300ns);
    release_resets(1'b0, 1'b1, 1'b0);
    load = next_load();
    load_in_background(load);
    wait_stream(400);
    record = new_pass("after the mid-load reset", standard_settings(2, 1, 64, 1'b0), load);
    run_pass(record);

    // A complete load that was not consumed is discarded
    load_traces();
    assert_resets(1'b0, 1'b1, 1'b0);
    #(200ns);
    release_resets(1'b0, 1'b1, 1'b0);
    s = short_settings(1'b1);
    program_pass(s);
    write_start();
    core_cycles(1000);
    expect_status_bit(STATUS_PENDING, 1'b1, "START with the load discarded");
    load = next_load();
    record = new_pass("after a discarded load", s, load);
    expect_pass(record);
    queued_consumer = record.id;
    stream_load(load);
    wait_pass(record);
    expect_end(3'b001, "pass after a discarded load");

    // Reset in mid-pass leaves the pass alone
    ensure_load();
    record = new_pass("ingest reset in mid-pass", standard_settings(2, 2, 128, 1'b0), bank_load);
    random_partials(record);
    program_pass(record.settings);
    start_now(record);
    load_in_background();
    wait_transferred(record, 200, 5000);
    accepted = beats_accepted;
    assert_resets(1'b0, 1'b1, 1'b0);
    #(200ns);
    release_resets(1'b0, 1'b1, 1'b0);
    load_in_background();
    wait_pass(record);
    expect_end(3'b001, "pass with an ingest reset");
    if (beats_accepted != accepted)
      note($sformatf("%0d beats taken after the pass", beats_accepted - accepted));
    wait_stream(400);
    check_pass("after the mid-pass ingest reset");
  endtask

  // ==========================================================================
  // APB reset swept over a table write and a START
  // ==========================================================================

  // Keep the swept table words out of every pass
  localparam int PASS_ELEMENTS = 40;

  function automatic PassSettings sweep_settings();
    PassSettings s = new;
    s.random_cone(2, 1, 16, 480, 16);
    s.random_pairs(50 * 64);
    s.first = 1'b1;
    for (int p = 0; p < PAIRS; p++) begin
      s.tx_element[p] = s.tx_element[p] % PASS_ELEMENTS;
      s.rx_element[p] = s.rx_element[p] % PASS_ELEMENTS;
    end
    require_legal(s, "sweep");
    return s;
  endfunction

  task automatic apb_reset_at(int cycles);
    @(negedge clk_apb);
    repeat (cycles) @(posedge clk_apb);
    #(3ns);
    assert_resets(1'b0, 1'b0, 1'b1);
    #(200ns);
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit          error;
    bit          completed;
    int          element;
    int          length;
    longint      started;
    PassRecord   record;

    // Length of an undisturbed table write
    started = apb_cycle;
    apb_write(table_address(PASS_ELEMENTS, 1'b1), geometry.high_word(PASS_ELEMENTS));
    length = int'(apb_cycle - started);
    note($sformatf("table write takes %0d clk_apb cycles", length));
    set_all_registers();

    for (int cycle = 0; cycle <= length + 6; cycle++) begin
      element   = PASS_ELEMENTS + cycle % (ELEMENTS - PASS_ELEMENTS - 1);
      old_value = geometry.high_word(element);
      new_value = $urandom;
      completed = 1'b0;
      begin
        begin
          fork_done_2 = 0;
          fork
            begin
              apb_transfer(1'b1, table_address(element, 1'b1), new_value, data, error);
              completed = !apb_aborted;
              fork_done_2++;
            end
            begin
              apb_reset_at(cycle);
              fork_done_2++;
            end
          join_none
          wait (fork_done_2 == 2);
        end
      end

      // The first access after the reset is a read of the same word
      release_resets(1'b0, 1'b0, 1'b1);
      apb_transfer(1'b0, table_address(element, 1'b1), '0, data, error, 1'b0);
      if (error)
        fail($sformatf("table read after the APB reset at cycle %0d ended with pslverr", cycle));
      if (data !== new_value && (completed || data !== old_value))
        fail($sformatf("APB reset at cycle %0d of a table write: word reads %h, old %h, new %h%s",
                       cycle, data, old_value, new_value, completed ? ", write completed" : ""));
      geometry.r8[element] = longint'(data);
      check_table_word(element);
      check_table_word(element + 1);
      check_table_word(0);
      apb_check(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the APB reset");
      restore_apb($sformatf("the APB reset at cycle %0d of a table write", cycle));
      ensure_load();
      record = new_pass($sformatf("after table write reset %0d", cycle), sweep_settings(), bank_load);
      run_pass(record);
    end

    // Length of a START request up to the begin of its pass
    ensure_load();
    record = new_pass("START length", sweep_settings(), bank_load);
    program_pass(record.settings);
    start_now(record);
    started = apb_cycle;
    do
      read_status(data);
    while (!data[STATUS_RUNNING] && data[STATUS_PENDING] && apb_cycle - started < 2000);
    length = int'(apb_cycle - started);
    note($sformatf("a START request takes about %0d clk_apb cycles to begin its pass", length));
    wait_pass(record);
    expect_end(3'b001, "START length");

    for (int cycle = 0; cycle <= length + 8; cycle++) begin
      ensure_load();
      record = new_pass($sformatf("START with APB reset at %0d", cycle), sweep_settings(), bank_load);
      program_pass(record.settings);
      expect_pass(record);
      bank_hold_pass = record.id;
      load_ready = 1'b0;
      completed = 1'b0;
      begin
        begin
          fork_done_3 = 0;
          fork
            begin
              apb_transfer(1'b1, ADDR_CONTROL, 32'h1, data, error);
              completed = !apb_aborted;
              fork_done_3++;
            end
            begin
              apb_reset_at(cycle);
              fork_done_3++;
            end
          join_none
          wait (fork_done_3 == 2);
        end
      end
      if (completed && error)
        fail($sformatf("START before the APB reset at cycle %0d ended with pslverr", cycle));

      // The first access after the reset reads ID
      release_resets(1'b0, 1'b0, 1'b1);
      apb_transfer(1'b0, ADDR_ID, '0, data, error, 1'b0);
      if (error || data !== ID_VALUE)
        fail($sformatf("ID read in the first cycle after the APB reset: %h, pslverr %b", data, error));

      core_cycles(1500);
      if (record.transferred == 0) begin
        drop_pass(record.id);
        bank_hold_pass = -1;
        load_ready = 1'b1;
        note($sformatf("APB reset at cycle %0d withdrew the START", cycle));
      end else begin
        wait_pass(record);
        note($sformatf("APB reset at cycle %0d: the pass ran", cycle));
      end
      apb_cycles(10);
      expect_sticky(3'b000, $sformatf("end of a pass after an APB reset at cycle %0d", cycle));
      expect_idle_status("after the APB reset");
      restore_apb($sformatf("the APB reset at cycle %0d of a START", cycle));
      ensure_load();
      record = new_pass($sformatf("after START reset %0d", cycle), sweep_settings(), bank_load);
      run_pass(record);
    end
  endtask

  // ==========================================================================
  // Core reset swept over a table read
  // ==========================================================================

  task automatic core_reset_at(int cycles);
    @(negedge clk_apb);
    repeat (cycles) @(posedge clk_core);
    #(1ns);
    assert_resets(1'b1, 1'b0, 1'b0);
    #(200ns);
    release_resets(1'b1, 1'b0, 1'b0);
  endtask

  task automatic test_reset_table();
    logic [31:0] data;
    bit          error;
    bit          completed;
    int          element;
    int          length;
    longint      started;
    PassSettings settings;
    PassRecord   record;

    started = core_cycle;
    apb_check(table_address(7, 1'b0), geometry.low_word(7), "TABLE_LOW[7]");
    length = int'(core_cycle - started);
    note($sformatf("table read takes about %0d clk_core cycles", length));
    if (load_ready)
      check_pass("consume the first load");

    for (int cycle = 0; cycle <= length + 8; cycle++) begin
      load_in_background();
      element = $urandom_range(ELEMENTS - 2, 1);
      begin
        begin
          fork_done_4 = 0;
          fork
            begin
              apb_transfer(1'b0, table_address(element, 1'b0), '0, data, error);
              completed = !apb_aborted;
              fork_done_4++;
            end
            begin
              core_reset_at(cycle);
              fork_done_4++;
            end
          join_none
          wait (fork_done_4 == 2);
        end
      end
      if (!completed)
        fail("table read aborted without an APB reset");
      else if (error ? data !== '0 : data !== geometry.low_word(element))
        fail($sformatf("core reset at cycle %0d of a table read: data %h, pslverr %b", cycle, data, error));
      apb_cycles(8);
      check_table_word(element);
      check_table_word(element - 1);
      check_table_word(element + 1);
      check_table_word(0);
      expect_sticky(3'b000, "core reset with no pass");
      wait_stream(400);
      settings = short_settings(1'b1);
      for (int p = 0; p < PAIRS; p += 2)
        settings.tx_element[p] = element;
      record = new_pass($sformatf("after table read reset %0d", cycle), settings, bank_load);
      run_pass(record);
    end
  endtask

  // ==========================================================================
  // Minimum-length resets from a random state
  // ==========================================================================

  bit apb_traffic         = 1'b0;
  bit apb_traffic_running = 1'b0;

  task automatic apb_traffic_loop();
    logic [31:0] data;
    bit          error;
    int          element;
    apb_traffic_running = 1'b1;
    while (apb_traffic) begin
      element = $urandom_range(ELEMENTS - 1);
      case ($urandom_range(2))
        0: apb_transfer(1'b0, ADDR_STATUS, '0, data, error);
        1: begin
          apb_transfer(1'b0, table_address(element, 1'b0), '0, data, error);
          if (!apb_aborted && !error && data !== geometry.low_word(element))
            fail($sformatf("TABLE_LOW[%0d] reads %h in random traffic", element, data));
          if (!apb_aborted && error && $realtime - core_reset_time > 1000.0)
            fail("table read ended with pslverr away from a core reset");
        end
        default: begin
          apb_transfer(1'b0, ADDR_ID, '0, data, error);
          if (!apb_aborted && data !== ID_VALUE)
            fail($sformatf("ID reads %h in random traffic", data));
        end
      endcase
    end
    apb_traffic_running = 1'b0;
  endtask

  task automatic test_reset_min();
    bit          core;
    bit          ingest;
    bit          apb;
    bit          in_pass;
    PassRecord   record;
    logic [31:0] status;
    string       what;
    int          start_beats;

    for (int round = 0; round < 8; round++) begin
      core    = round % 4 == 0 || round % 4 == 3;
      ingest  = round % 4 == 1 || round % 4 == 3;
      apb     = round % 4 == 2 || round % 4 == 3;
      in_pass = round < 4 || $urandom_range(1);
      what = $sformatf("round %0d (core %b, ingest %b, apb %b, %s)", round, core, ingest, apb,
                       in_pass ? "in a pass" : "in a load");
      note(what);

      // Random traffic before the reset
      voxel_ready_percent = $urandom_range(100, 40);
      partial_gap_percent = $urandom_range(60);
      if (in_pass) begin
        ensure_load();
        record = new_pass(what, standard_settings(2, 1, 128, $urandom_range(1)), bank_load);
        random_partials(record);
        program_pass(record.settings);
        start_now(record);
        load_in_background();
      end else begin
        if (load_ready)
          check_pass("consume the load");
        start_beats = beats_accepted;
        load_in_background();
      end
      apb_traffic = 1'b1;
      fork
        apb_traffic_loop();
      join_none
      if (in_pass)
        wait_transferred(record, $urandom_range(200, 10), 10000);
      else
        while (beats_accepted < start_beats + $urandom_range(3000, 10))
          @(negedge clk_ingest);
      core_cycles($urandom_range(20));
      #($urandom_range(9000) * 1ps);

      apb_traffic = 1'b0;
      pulse_resets(core, ingest, apb, 200.0);
      while (apb_traffic_running)
        @(negedge clk_apb);
      voxel_ready_percent = 100;
      partial_gap_percent = 0;

      // Recovery
      if (apb)
        restore_apb(what, (32'h1 << STATUS_BUSY) | (core ? 32'h1 << STATUS_ABORTED : 32'h0));
      if (ingest)
        load_in_background();
      apb_cycles(10);
      if (core && !apb) begin
        expect_sticky(in_pass ? 3'b010 : 3'b000, what);
      end else if (core) begin
        read_status(status);
        if (status[0] || status[2])
          fail($sformatf("%s: STATUS %h", what, status));
        apb_write(ADDR_STATUS, 32'h7);
      end
      if (in_pass && !core) begin
        wait_pass(record);
        if (apb) begin
          apb_cycles(20);
          expect_sticky(3'b000, $sformatf("%s, pass end after the APB reset", what));
        end else begin
          expect_end(3'b001, what);
        end
      end
      expect_idle_status(what);
      wait_stream(400);
      check_pass($sformatf("after %s", what));
    end

    test_mode_resets();
  endtask

  // ==========================================================================
  // Resets in test mode
  // ==========================================================================

  // Every domain leaves reset with its raw port, so the raw-capture monitor
  // expects the bus two cycles after the release, and an APB access set up
  // at the release ends in its first access cycle
  task automatic test_mode_resets();
    logic [31:0] data;
    bit          error;
    longint      started;

    note("resets in test mode");
    test_mode = 1'b1;
    apb_cycles(4);
    pulse_resets(1'b1, 1'b1, 1'b1, 200.0);
    started = apb_cycle;
    apb_transfer(1'b0, ADDR_ID, '0, data, error, 1'b0);
    if (error || data !== ID_VALUE)
      fail($sformatf("ID read after the resets in test mode: %h, pslverr %b", data, error));
    if (apb_cycle - started > 2)
      fail($sformatf("ID read after the resets in test mode took %0d cycles", apb_cycle - started));
    restore_apb("the resets in test mode");
    expect_sticky(3'b000, "resets in test mode");
    check_pass("in test mode");

    test_mode = 1'b0;
    apb_cycles(4);
    check_pass("after test mode");
  endtask


  // ==========================================================================
  // Entry point
  // ==========================================================================

  // Each run has an initial block of its own. Verilator inlines every task
  // into the process that calls it, and one process that held all runs made
  // a single function that takes the compiler most of the build.
  bit bench_up = 1'b0;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("NOTE  run %s, seed %0d, PAIR_CHANNELS %0d", test_name, seed, PAIR_CHANNELS);
    watchdog_ns = (test_name == "reset_apb") ? 6_000_000.0 : 2_000_000.0;
    case (test_name)
      "workload", "latency", "backpressure", "idle", "settings", "distance", "queue",
      "reset_core", "reset_ingest", "reset_apb", "reset_table", "reset_min": ;
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    bring_up();
    bench_up = 1'b1;
  end

  task automatic end_run();
    core_cycles(50);
    if (expected_data.size() != 0)
      fail($sformatf("%0d voxels never transferred", expected_data.size()));
    if (partial_data.size() != 0)
      fail($sformatf("%0d partials never taken", partial_data.size()));
    finish_run();
  endtask

  initial begin
    wait (bench_up);
    if (test_name == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin
    wait (bench_up);
    if (test_name == "latency") begin
      test_latency();
      end_run();
    end
  end

  initial begin
    wait (bench_up);
    if (test_name == "backpressure") begin
      test_backpressure();
      end_run();
    end
  end

  initial begin
    wait (bench_up);
    if (test_name == "idle") begin
      test_idle();
      end_run();
    end
  end

  initial begin
    wait (bench_up);
    if (test_name == "settings") begin
      test_settings();
      end_run();
    end
  end

  initial begin
    wait (bench_up);
    if (test_name == "distance") begin
      test_distance();
      end_run();
    end
  end

  initial begin
    wait (bench_up);
    if (test_name == "queue") begin
      test_queue();
      end_run();
    end
  end

  initial begin
    wait (bench_up);
    if (test_name == "reset_core") begin
      test_reset_core();
      end_run();
    end
  end

  initial begin
    wait (bench_up);
    if (test_name == "reset_ingest") begin
      test_reset_ingest();
      end_run();
    end
  end

  initial begin
    wait (bench_up);
    if (test_name == "reset_apb") begin
      test_reset_apb();
      end_run();
    end
  end

  initial begin
    wait (bench_up);
    if (test_name == "reset_table") begin
      test_reset_table();
      end_run();
    end
  end

  initial begin
    wait (bench_up);
    if (test_name == "reset_min") begin
      test_reset_min();
      end_run();
    end
  end

endmodule
