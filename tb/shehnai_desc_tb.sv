`timescale 1ns/1ps

module shehnai_desc_tb;

  // SPECIFICATION FIGURES
  localparam int LANES = 8;
  localparam int TILES = 16;
  localparam int SLOTS = 64;
  localparam int PASS_ENTRIES = TILES * SLOTS;
  localparam int BATCH_ENTRIES = 2 * PASS_ENTRIES;
  localparam int ATOM_BEATS = 8;
  localparam int BATCH_BEATS = TILES * ATOM_BEATS;
  localparam int WEIGHTS = 160;
  localparam int MAX_BATCHES = 4;          // batches held in a case
  localparam int MAX_RUN_BATCHES = 16;     // batches in a run, the case's batches repeated
  localparam int SLOT_CYCLES_PASS1 = 25;
  localparam int SLOT_CYCLES_PASS2 = 53;
  localparam int BATCH_FILL = 172;
  localparam int ATOM_LANE_CYCLES_MAX = 2688;
  localparam int TURNAROUND_DEFAULT = 64;
  localparam int TURNAROUND_SLOW = 400;
  localparam int ACCEPT_PERIOD_SLOW = 24;
  localparam int SLOT63_FORCE = 63 * TILES;   // first force beat of the last slot in a pass
  localparam int FORCE_HOLD_CYCLES = 2000;

  // sweeps of a register read against a batch end and against a reset
  localparam int STATUS_OFFSET_FIRST = 37;   // clk cycles after slot 62 of tile 0 left
  localparam int STATUS_OFFSET_LAST = 42;
  localparam int RDATA_RESET_FIRST_PS = 7000;   // after the request rises
  localparam int RDATA_RESET_LAST_PS = 16000;
  localparam int RDATA_RESET_STEP_PS = 100;

  // reset lengths and the edges until a reset shuts the ports
  localparam int RESET_MIN_CLK = 16;
  localparam int RESET_MIN_REG = 4;
  localparam int CORE_RESET_EFFECT_CLK = 3;
  localparam int REG_RESET_EFFECT_REG = 4;   // reg_ack may still rise at edge 2, so it is judged from edge 4
  localparam int CORE_RESET_EFFECT_REG = 4;

  // register map
  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_RC2 = 16'h0004;
  localparam logic [15:0] ADDR_RIN = 16'h0005;
  localparam logic [15:0] ADDR_INVW = 16'h0006;
  localparam logic [15:0] ADDR_WEIGHT = 16'h0100;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_DROPPED = 32'h2;
  localparam logic [31:0] STATUS_IDLE = 32'h4;

  // PORTS
  logic clk;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic nbr_valid;
  wire nbr_ready;
  logic [63:0] nbr_data;
  logic master_request;
  wire reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire desc_valid;
  logic desc_ready;
  wire [127:0] desc_data;
  logic grad_valid;
  wire grad_ready;
  logic [127:0] grad_data;
  wire force_valid;
  logic force_ready;
  wire [127:0] force_data;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  wire [8:0] scan_out;

  shehnai_desc dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .nbr_valid(nbr_valid),
    .nbr_ready(nbr_ready),
    .nbr_data(nbr_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .grad_valid(grad_valid),
    .grad_ready(grad_ready),
    .grad_data(grad_data),
    .force_valid(force_valid),
    .force_ready(force_ready),
    .force_data(force_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The master is reset with the port, so its request drops at once, unless a
  // test keeps its request up through the reset.
  logic master_holds;
  assign reg_req = master_request & (reg_rst_n | master_holds);

  // CASE DATA
  logic [11:0] weight_mem [0:WEIGHTS-1];
  logic [31:0] const_mem [0:2];
  logic [31:0] batch_count_mem [0:0];
  logic [63:0] nbr_mem [0:MAX_BATCHES*PASS_ENTRIES-1];
  logic [127:0] grad_mem [0:MAX_BATCHES*BATCH_BEATS-1];
  logic [127:0] desc_mem [0:MAX_BATCHES*BATCH_BEATS-1];
  logic [127:0] force_mem [0:MAX_BATCHES*PASS_ENTRIES-1];
  int case_batches;

  // RUN SETTINGS
  string test_name;
  string case_name;
  real clk_period;
  real reg_period;
  real reg_phase;
  real reg_slip;             // added once to a low phase of reg_clk
  logic [31:0] random_state;
  bit stress;
  int turnaround [0:MAX_RUN_BATCHES-1];
  int accept_period [0:MAX_RUN_BATCHES-1];  // cycles per atom on desc_*, 0 back to back
  int unsigned watchdog_cycles;

  // TRAFFIC STATE
  int unsigned cycle;
  int feed_position;         // entries taken, both passes, all batches
  int feed_end;              // feed offers entries below this position
  int desc_position;
  int grad_position;
  int force_position;
  int expected_end_batch;    // sinks fail on a beat of this batch or later
  int atoms_described;
  int unsigned gradient_due [0:MAX_RUN_BATCHES*TILES-1];
  int feed_gap;
  int grad_gap;
  int desc_ready_left;
  int desc_hold;
  int force_ready_left;
  int force_hold_at;         // force position whose beat is held on the port, -1 for none
  int force_hold_left;
  int unsigned force_hold_start;
  bit checking;

  // per-batch port times
  int unsigned pass1_first_cycle [0:MAX_RUN_BATCHES-1];
  int unsigned pass1_last_cycle [0:MAX_RUN_BATCHES-1];
  int unsigned pass2_first_cycle [0:MAX_RUN_BATCHES-1];
  int unsigned pass2_last_cycle [0:MAX_RUN_BATCHES-1];
  int unsigned desc_first_cycle [0:MAX_RUN_BATCHES-1];
  int unsigned force_last_cycle [0:MAX_RUN_BATCHES-1];
  realtime slot62_force_time [0:MAX_RUN_BATCHES-1];   // edge at which slot 62 of tile 0 left

  // reset tracking
  int core_reset_age;
  int reg_reset_age;
  int core_reset_age_reg;
  logic reg_ack_seen;
  bit stop_traffic;
  realtime ack_time;
  realtime core_reset_start;
  realtime core_reset_end;
  // Set here and not in clear_state: Verilator 5.046 carries a value assigned in
  // a process across a suspending task call that changes it.
  bit failed = 1'b0;
  int register_accesses = 0;
  int access_cycles_max = 0;

  // FAILURE AND RANDOM NUMBERS
  task automatic fail(input string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL test=%s case=%s cycle=%0d time=%0t: %s", test_name, case_name, cycle, $time, message);
    $finish;
  endtask

  function automatic logic [31:0] random_word();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.888;
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    int phase_ps;
    reg_period = 4.0;
    if (!$value$plusargs("reg_phase_ps=%d", phase_ps))
      phase_ps = 1500;
    reg_phase = phase_ps / 1000.0;
    reg_clk = 1'b0;
    #(reg_phase);
    forever begin
      #(reg_period / 2.0);
      reg_clk = ~reg_clk;
      if (!reg_clk && reg_slip > 0.0) begin
        #(reg_slip);
        reg_slip = 0.0;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #1;
    while (cycle < watchdog_cycles) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog after %0d cycles (feed %0d, desc %0d, grad %0d, force %0d)",
                   watchdog_cycles, feed_position, desc_position, grad_position, force_position));
  end

  // RESET MONITORS
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_reset_age <= core_reset_age + 1;
    end else begin
      core_reset_age <= 0;
    end

    if (checking && core_reset_age + 1 >= CORE_RESET_EFFECT_CLK && rst_n === 1'b0) begin
      if (nbr_ready !== 1'b0)
        fail("nbr_ready not low while the core is in reset");
      if (grad_ready !== 1'b0)
        fail("grad_ready not low while the core is in reset");
      if (desc_valid !== 1'b0)
        fail("desc_valid not low while the core is in reset");
      if (force_valid !== 1'b0)
        fail("force_valid not low while the core is in reset");
    end

    if (checking && $isunknown({nbr_ready, grad_ready, desc_valid, force_valid}))
      fail($sformatf("control output unknown: nbr_ready %b grad_ready %b desc_valid %b force_valid %b",
                     nbr_ready, grad_ready, desc_valid, force_valid));
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0) begin
      reg_reset_age <= reg_reset_age + 1;
    end else begin
      reg_reset_age <= 0;
    end

    if (rst_n === 1'b0) begin
      core_reset_age_reg <= core_reset_age_reg + 1;
    end else begin
      core_reset_age_reg <= 0;
    end

    reg_ack_seen <= reg_ack;

    if (checking) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      if (reg_reset_age + 1 >= REG_RESET_EFFECT_REG && reg_rst_n === 1'b0 && reg_ack !== 1'b0)
        fail("reg_ack high while the register port is in reset");
      if (reg_ack === 1'b1 && reg_ack_seen === 1'b0 && reg_req !== 1'b1 && reg_rst_n === 1'b1)
        fail("reg_ack rose with no request pending");
      if (reg_ack === 1'b1 && reg_ack_seen === 1'b0 && core_reset_age_reg + 1 >= CORE_RESET_EFFECT_REG && rst_n === 1'b0)
        fail("reg_ack rose while the core is in reset");
      if (core_reset_age_reg + 1 >= CORE_RESET_EFFECT_REG && rst_n === 1'b0 && reg_ack !== 1'b0)
        fail("reg_ack high while the core is in reset");
    end
  end

  // OUTPUT HOLD RULE
  logic desc_waiting;
  logic force_waiting;
  logic [127:0] desc_held;
  logic [127:0] force_held;

  always @(posedge clk) begin
    if (checking && rst_n === 1'b1 && core_reset_age == 0) begin
      if (desc_waiting && (desc_valid !== 1'b1 || desc_data !== desc_held))
        fail($sformatf("desc beat %h withdrawn or changed before it moved", desc_held));
      if (force_waiting && (force_valid !== 1'b1 || force_data !== force_held))
        fail($sformatf("force beat %h withdrawn or changed before it moved", force_held));
    end
    desc_waiting <= desc_valid === 1'b1 && desc_ready !== 1'b1 && rst_n === 1'b1;
    force_waiting <= force_valid === 1'b1 && force_ready !== 1'b1 && rst_n === 1'b1;
    desc_held <= desc_data;
    force_held <= force_data;
  end

  logic [31:0] rdata_held;

  always @(posedge reg_clk) begin
    if (checking && reg_ack === 1'b1 && reg_ack_seen === 1'b1 && reg_rdata !== rdata_held)
      fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", rdata_held, reg_rdata));
    if (checking && reg_rdata !== rdata_held && !(reg_ack === 1'b1 && reg_ack_seen === 1'b0))
      fail($sformatf("reg_rdata changed from %h to %h without a rising reg_ack (reg_ack %b)",
                     rdata_held, reg_rdata, reg_ack));
    rdata_held <= reg_rdata;
  end

  // BACK-PRESSURE EVIDENCE
  // With force_ready low for 16 cycles the 9-entry force queue is full and the
  // engine must be stalled, so beats taken then arrived during a stall.
  int force_low_cycles;
  int entries_in_stall;
  int gradients_in_stall;

  always @(posedge clk) begin
    force_low_cycles <= (force_ready === 1'b0) ? force_low_cycles + 1 : 0;
    if (rst_n === 1'b1 && force_low_cycles >= 16 && nbr_valid && nbr_ready === 1'b1)
      entries_in_stall <= entries_in_stall + 1;
    if (rst_n === 1'b1 && force_low_cycles >= 16 && grad_valid && grad_ready === 1'b1)
      gradients_in_stall <= gradients_in_stall + 1;
  end

  // NEIGHBOR FEED
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (nbr_valid && nbr_ready) begin
        if (feed_position % BATCH_ENTRIES == 0)
          pass1_first_cycle[feed_position / BATCH_ENTRIES] <= cycle;
        if (feed_position % BATCH_ENTRIES == PASS_ENTRIES - 1)
          pass1_last_cycle[feed_position / BATCH_ENTRIES] <= cycle;
        if (feed_position % BATCH_ENTRIES == PASS_ENTRIES)
          pass2_first_cycle[feed_position / BATCH_ENTRIES] <= cycle;
        if (feed_position % BATCH_ENTRIES == BATCH_ENTRIES - 1)
          pass2_last_cycle[feed_position / BATCH_ENTRIES] <= cycle;
        feed_position = feed_position + 1;
        if (stress && random_range(0, 7) == 0)
          feed_gap = random_range(1, 12);
        if (stress && random_range(0, 255) == 0)
          feed_gap = random_range(60, 300);
      end

      if (!(nbr_valid && !nbr_ready)) begin
        if (feed_gap > 0) begin
          feed_gap = feed_gap - 1;
          nbr_valid <= 1'b0;
        end else if (feed_position < feed_end) begin
          nbr_valid <= 1'b1;
          nbr_data <= feed_word(feed_position);
        end else begin
          nbr_valid <= 1'b0;
        end
      end
    end
  end

  function automatic logic [63:0] feed_word(input int position);
    int batch;
    batch = position / BATCH_ENTRIES;
    return nbr_mem[(batch % case_batches) * PASS_ENTRIES + position % PASS_ENTRIES];
  endfunction

  // A run longer than its case repeats the case's batches, and so their results.
  function automatic logic [127:0] desc_word(input int position);
    return desc_mem[position % (case_batches * BATCH_BEATS)];
  endfunction

  function automatic logic [127:0] grad_word(input int position);
    return grad_mem[position % (case_batches * BATCH_BEATS)];
  endfunction

  function automatic logic [127:0] force_word(input int position);
    return force_mem[position % (case_batches * PASS_ENTRIES)];
  endfunction

  // FITTING ENGINE
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (desc_valid === 1'b1 && desc_ready) begin
        check_desc_beat();
        if (desc_position % BATCH_BEATS == 0)
          desc_first_cycle[desc_position / BATCH_BEATS] <= cycle;
        if (desc_position % ATOM_BEATS == ATOM_BEATS - 1) begin
          gradient_due[desc_position / ATOM_BEATS] = cycle + turnaround[desc_position / BATCH_BEATS];
          atoms_described = desc_position / ATOM_BEATS + 1;
          if (accept_period[desc_position / BATCH_BEATS] > ATOM_BEATS)
            desc_hold = accept_period[desc_position / BATCH_BEATS] - ATOM_BEATS;
        end
        desc_position = desc_position + 1;
      end

      if (stress) begin
        if (desc_ready_left > 0) begin
          desc_ready_left = desc_ready_left - 1;
        end else begin
          desc_ready <= ~desc_ready;
          desc_ready_left = desc_ready ? random_ready_low() : random_range(0, 40);
        end
      end else if (desc_hold > 0) begin
        desc_hold = desc_hold - 1;
        desc_ready <= 1'b0;
      end else begin
        desc_ready <= 1'b1;
      end
    end
  end

  function automatic int random_ready_low();
    int pick;
    pick = random_range(0, 15);
    if (pick < 10)
      return random_range(0, 6);
    if (pick < 14)
      return random_range(7, 80);
    return random_range(150, 500);
  endfunction

  task automatic check_desc_beat();
    int batch;
    int atom;
    int beat;
    batch = desc_position / BATCH_BEATS;
    atom = (desc_position % BATCH_BEATS) / ATOM_BEATS;
    beat = desc_position % ATOM_BEATS;
    if (batch >= expected_end_batch)
      fail($sformatf("extra descriptor beat %h after %0d batches", desc_data, expected_end_batch));
    if (desc_data !== desc_word(desc_position))
      fail($sformatf("descriptor batch %0d atom %0d beat %0d: got %h expected %h",
                     batch, atom, beat, desc_data, desc_word(desc_position)));
  endtask

  always @(posedge clk) begin
    int atom;
    if (rst_n === 1'b1) begin
      if (grad_valid && grad_ready) begin
        grad_position = grad_position + 1;
        if (stress && random_range(0, 5) == 0)
          grad_gap = random_range(1, 20);
      end

      if (!(grad_valid && !grad_ready)) begin
        atom = grad_position / ATOM_BEATS;
        if (grad_gap > 0) begin
          grad_gap = grad_gap - 1;
          grad_valid <= 1'b0;
        end else if (atom < atoms_described && cycle + 1 >= gradient_due[atom]) begin
          grad_valid <= 1'b1;
          grad_data <= grad_word(grad_position);
        end else begin
          grad_valid <= 1'b0;
        end
      end
    end
  end

  // FORCE SINK
  always @(posedge clk) begin
    int batch;
    int slot;
    int tile;
    if (rst_n === 1'b1) begin
      if (force_valid === 1'b1 && force_ready) begin
        batch = force_position / PASS_ENTRIES;
        slot = (force_position % PASS_ENTRIES) / TILES;
        tile = force_position % TILES;
        if (batch >= expected_end_batch)
          fail($sformatf("extra force beat %h after %0d batches", force_data, expected_end_batch));
        if (force_data !== force_word(force_position))
          fail($sformatf("force batch %0d slot %0d tile %0d: got %h expected %h",
                         batch, slot, tile, force_data, force_word(force_position)));
        if (force_position % PASS_ENTRIES == PASS_ENTRIES - 1)
          force_last_cycle[batch] <= cycle;
        if (force_position % PASS_ENTRIES == SLOT63_FORCE - TILES)
          slot62_force_time[batch] = $realtime;
        force_position = force_position + 1;
      end

      if (stress) begin
        if (force_ready_left > 0) begin
          force_ready_left = force_ready_left - 1;
        end else begin
          force_ready <= ~force_ready;
          force_ready_left = force_ready ? random_ready_low() : random_range(0, 60);
        end
      end else if (force_hold_left > 0) begin
        force_hold_left = force_hold_left - 1;
        force_ready <= 1'b0;
      end else begin
        force_ready <= 1'b1;
      end
    end
  end

  // The hold starts in the cycle in which the chosen beat first shows, so
  // force_ready drops half a cycle after the edge, as from a sink whose ready
  // looks at valid.
  always @(negedge clk) begin
    if (force_hold_at >= 0 && force_position == force_hold_at && force_valid === 1'b1 && rst_n === 1'b1) begin
      force_ready <= 1'b0;
      force_hold_left = FORCE_HOLD_CYCLES - 1;
      force_hold_start = cycle;
      force_hold_at = -1;
    end
  end

  // TRAFFIC RESTART
  // Called in the clk edge at which rst_n is released. The feed and the fitting
  // engine start over at slot 0, tile 0 of the batch whose forces are not all out.
  task automatic restart_traffic();
    int batch;
    batch = force_position / PASS_ENTRIES;
    feed_position = batch * BATCH_ENTRIES;
    desc_position = batch * BATCH_BEATS;
    grad_position = batch * BATCH_BEATS;
    force_position = batch * PASS_ENTRIES;
    atoms_described = batch * TILES;
    feed_gap = 0;
    grad_gap = 0;
    desc_hold = 0;
    grad_valid <= 1'b0;
    if (feed_position < feed_end) begin
      nbr_valid <= 1'b1;
      nbr_data <= feed_word(feed_position);
    end else begin
      nbr_valid <= 1'b0;
    end
  endtask

  // REGISTER MASTER
  // Starts in the reg_clk edge that the caller is in. Returns with done clear if
  // reg_rst_n cut the transfer short.
  task automatic reg_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit done);
    int waited;
    int unsigned start_cycle;
    done = 1'b0;
    read_data = '0;
    start_cycle = cycle;
    master_request <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited = waited + 1;
      if (reg_rst_n !== 1'b1) begin
        master_request <= 1'b0;
        return;
      end
      if (waited > 400)
        fail($sformatf("no acknowledge for %s of address %h", write ? "write" : "read", address));
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    ack_time = $realtime;
    master_request <= 1'b0;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited = waited + 1;
      if (reg_rst_n !== 1'b1)
        return;
      if (waited > 400)
        fail($sformatf("reg_ack stuck high after address %h", address));
    end while (reg_ack !== 1'b0);
    done = 1'b1;
    register_accesses = register_accesses + 1;
    if (int'(cycle - start_cycle) > access_cycles_max)
      access_cycles_max = cycle - start_cycle;
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit done;
    reg_transfer(1'b1, address, data, ignored, done);
    if (!done)
      fail($sformatf("write of %h cut short", address));
  endtask

  task automatic reg_read_word(input logic [15:0] address, output logic [31:0] data);
    bit done;
    reg_transfer(1'b0, address, '0, data, done);
    if (!done)
      fail($sformatf("read of %h cut short", address));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    reg_read_word(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h read %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  function automatic logic [31:0] weight_word(input int index);
    return {{20{weight_mem[index][11]}}, weight_mem[index]};
  endfunction

  function automatic logic [31:0] const_word(input int index);
    return index == 0 ? const_mem[0] : {16'h0, const_mem[index][15:0]};
  endfunction

  // RESET SEQUENCES
  function automatic int core_reset_cycles();
    int cycles;
    cycles = RESET_MIN_CLK;
    while (cycles * clk_period < RESET_MIN_REG * reg_period)
      cycles = cycles + 1;
    return cycles;
  endfunction

  function automatic int reg_reset_cycles();
    int cycles;
    cycles = RESET_MIN_REG;
    while (cycles * reg_period < RESET_MIN_CLK * clk_period)
      cycles = cycles + 1;
    return cycles;
  endfunction

  task automatic pulse_core_reset();
    @(posedge clk);
    rst_n <= 1'b0;
    core_reset_start = $realtime;
    repeat (core_reset_cycles()) @(posedge clk);
    rst_n <= 1'b1;
    core_reset_end = $realtime;
    restart_traffic();
  endtask

  task automatic pulse_reg_reset();
    @(posedge reg_clk);
    stop_traffic = 1'b1;
    reg_rst_n <= 1'b0;
    repeat (reg_reset_cycles()) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_forces(input int batches);
    while (force_position < batches * PASS_ENTRIES)
      @(posedge clk);
  endtask

  task automatic wait_quiet(input int cycles);
    int unsigned start;
    start = cycle;
    while (cycle - start < cycles)
      @(posedge clk);
  endtask

  // BRING-UP
  task automatic load_case();
    string folder;
    folder = {"tests/cases/", case_name, "/"};
    $readmemh({folder, "weights.hex"}, weight_mem);
    $readmemh({folder, "consts.hex"}, const_mem);
    $readmemh({folder, "batches.hex"}, batch_count_mem);
    $readmemh({folder, "nbr.hex"}, nbr_mem);
    $readmemh({folder, "grad.hex"}, grad_mem);
    $readmemh({folder, "desc.hex"}, desc_mem);
    $readmemh({folder, "force.hex"}, force_mem);
    case_batches = batch_count_mem[0];
    if ($isunknown(batch_count_mem[0]) || case_batches < 1 || case_batches > MAX_BATCHES)
      fail($sformatf("case %s has no usable batch count", case_name));
  endtask

  task automatic bring_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    nbr_valid = 1'b0;
    nbr_data = '0;
    grad_valid = 1'b0;
    grad_data = '0;
    desc_ready = 1'b0;
    force_ready = 1'b0;
    master_request = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    wait_clk(40);

    fork
      begin
        @(posedge reg_clk);
        reg_rst_n <= 1'b1;
      end
      begin
        @(posedge clk);
        rst_n <= 1'b1;
        restart_traffic();
      end
    join
    wait_clk(40);
    checking = 1'b1;

    reg_expect(ADDR_STATUS, 32'h0, 32'hffff_0003);
    reg_expect(ADDR_CTRL, 32'h0, 32'hffff_ffff);
    for (int i = 0; i < 3; i++)
      reg_write_word(ADDR_RC2 + 16'(i), const_mem[i]);
    for (int i = 0; i < WEIGHTS; i++)
      reg_write_word(ADDR_WEIGHT + 16'(i), {20'h0, weight_mem[i]});
  endtask

  task automatic enable_engine(input bit on);
    reg_write_word(ADDR_CTRL, {31'h0, on});
  endtask

  // Clears enable once the feed is inside the last batch, so the engine stops
  // after it instead of opening another batch that never gets entries.
  task automatic run_batches(input int batches);
    feed_end = batches * BATCH_ENTRIES;
    expected_end_batch = batches;
    @(posedge reg_clk);
    enable_engine(1'b1);
    while (feed_position < (batches - 1) * BATCH_ENTRIES + 64)
      @(posedge reg_clk);
    enable_engine(1'b0);
    wait_forces(batches);
  endtask

  task automatic finish_batches(input int batches);
    logic [31:0] status;
    wait_quiet(600);
    if (desc_position != batches * BATCH_BEATS)
      fail($sformatf("%0d descriptor beats, expected %0d", desc_position, batches * BATCH_BEATS));
    if (grad_position != batches * BATCH_BEATS)
      fail($sformatf("%0d gradient beats taken, expected %0d", grad_position, batches * BATCH_BEATS));
    if (feed_position != batches * BATCH_ENTRIES)
      fail($sformatf("%0d neighbor entries taken, expected %0d", feed_position, batches * BATCH_ENTRIES));
    if (force_position != batches * PASS_ENTRIES)
      fail($sformatf("%0d force beats, expected %0d", force_position, batches * PASS_ENTRIES));
    @(posedge reg_clk);
    reg_read_word(ADDR_STATUS, status);
    if (status[0] !== 1'b0 || status[2] !== 1'b1 || status[31:16] !== 16'(batches))
      fail($sformatf("status %h after the last batch, expected stopped, idle and a count of %0d", status, batches));
  endtask

  function automatic int batch_formula(input int turnaround_cycles);
    return SLOTS * (SLOT_CYCLES_PASS1 + SLOT_CYCLES_PASS2) + BATCH_FILL + BATCH_BEATS + turnaround_cycles + ATOM_BEATS;
  endfunction

  // TESTS
  task automatic test_batches();
    bring_up();
    run_batches(case_batches);
    finish_batches(case_batches);
  endtask

  task automatic test_workload();
    int period;
    int total;
    bring_up();
    run_batches(case_batches);
    finish_batches(case_batches);
    if (case_batches < 3)
      fail("the workload needs at least three batches");

    for (int b = 0; b + 1 < case_batches; b++) begin
      period = desc_first_cycle[b + 1] - desc_first_cycle[b];
      $display("batch %0d: pass 1 %0d, pass 2 %0d, batch %0d cycles", b,
               pass1_last_cycle[b] - pass1_first_cycle[b], pass2_last_cycle[b] - pass2_first_cycle[b], period);
      if (period != batch_formula(turnaround[b]))
        fail($sformatf("batch %0d took %0d cycles, the formula gives %0d", b, period, batch_formula(turnaround[b])));
    end

    total = desc_first_cycle[case_batches - 1] - desc_first_cycle[0];
    $display("FIGURE atom_cycles %0.2f", real'(total) / (TILES * (case_batches - 1)));
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE pass1_cycles %0d", pass1_last_cycle[1] - pass1_first_cycle[1] + 1);
    $display("FIGURE pass2_cycles %0d", pass2_last_cycle[1] - pass2_first_cycle[1] + 1);
    if (total * LANES > ATOM_LANE_CYCLES_MAX * TILES * (case_batches - 1))
      fail($sformatf("%0.2f cycles per atom at %0d lanes is over the bound of %0d",
                     real'(total) / (TILES * (case_batches - 1)), LANES, ATOM_LANE_CYCLES_MAX));
  endtask

  // Batch 1 has the long turnaround and batch 2 a slow acceptance rate. A
  // batch's period runs from its first descriptor beat to the next batch's.
  task automatic test_slowfit();
    int period [0:2];
    int expected;
    int slow_drain;
    turnaround[1] = TURNAROUND_SLOW;
    accept_period[2] = ACCEPT_PERIOD_SLOW;
    bring_up();
    run_batches(4);
    finish_batches(4);
    for (int b = 0; b < 3; b++)
      period[b] = desc_first_cycle[b + 1] - desc_first_cycle[b];
    $display("batch cycles %0d at turnaround %0d, %0d at %0d, %0d at one atom per %0d cycles",
             period[0], TURNAROUND_DEFAULT, period[1], TURNAROUND_SLOW, period[2], ACCEPT_PERIOD_SLOW);

    if (period[0] != batch_formula(TURNAROUND_DEFAULT))
      fail($sformatf("batch took %0d cycles at turnaround %0d, the formula gives %0d",
                     period[0], TURNAROUND_DEFAULT, batch_formula(TURNAROUND_DEFAULT)));
    if (period[1] != batch_formula(TURNAROUND_SLOW))
      fail($sformatf("batch took %0d cycles at turnaround %0d, the formula gives %0d",
                     period[1], TURNAROUND_SLOW, batch_formula(TURNAROUND_SLOW)));

    // the drain stretches by the hold after each of the first fifteen atoms
    slow_drain = (TILES - 1) * (ACCEPT_PERIOD_SLOW - ATOM_BEATS);
    expected = batch_formula(TURNAROUND_DEFAULT) + slow_drain;
    if (period[2] < expected || period[2] > expected + slow_drain / 10)
      fail($sformatf("batch took %0d cycles at one atom per %0d cycles, expected %0d to %0d",
                     period[2], ACCEPT_PERIOD_SLOW, expected, expected + slow_drain / 10));
  endtask

  // The edges case, then the narrow switch band after a core reset, with the
  // constants and weights written again.
  task automatic test_edges();
    bring_up();
    run_batches(case_batches);
    finish_batches(case_batches);

    case_name = "narrow";
    load_case();
    force_position = 0;
    feed_end = 0;
    pulse_core_reset();
    @(posedge reg_clk);
    for (int i = 0; i < 3; i++)
      reg_write_word(ADDR_RC2 + 16'(i), const_mem[i]);
    for (int i = 0; i < WEIGHTS; i++)
      reg_write_word(ADDR_WEIGHT + 16'(i), {20'h0, weight_mem[i]});
    reg_expect(ADDR_STATUS, STATUS_IDLE, 32'hffff_ffff);
    run_batches(case_batches);
    finish_batches(case_batches);
  endtask

  task automatic test_backpressure();
    stress = 1'b1;
    bring_up();
    run_batches(case_batches);
    stress = 1'b0;
    finish_batches(case_batches);
    $display("%0d neighbor entries and %0d gradient beats taken with force_ready low for 16 cycles or more",
             entries_in_stall, gradients_in_stall);
    if (entries_in_stall == 0)
      fail("no neighbor entry arrived while the engine was held by force back-pressure");
  endtask

  task automatic test_regport();
    logic [31:0] status;

    bring_up();

    // readback of every register type
    reg_expect(ADDR_RC2, const_word(0), 32'hffff_ffff);
    reg_expect(ADDR_RIN, const_word(1), 32'hffff_ffff);
    reg_expect(ADDR_INVW, const_word(2), 32'hffff_ffff);
    for (int i = 0; i < WEIGHTS; i++)
      reg_expect(ADDR_WEIGHT + 16'(i), weight_word(i), 32'hffff_ffff);
    reg_write_word(ADDR_RIN, {16'hdead, const_mem[1][15:0]});
    reg_expect(ADDR_RIN, const_word(1), 32'hffff_ffff);
    reg_write_word(ADDR_WEIGHT + 7, {20'hfffff, ~weight_mem[7]});
    reg_expect(ADDR_WEIGHT + 7, {{20{~weight_mem[7][11]}}, ~weight_mem[7]}, 32'hffff_ffff);
    reg_write_word(ADDR_WEIGHT + 7, {20'h0, weight_mem[7]});
    reg_expect(ADDR_WEIGHT + 7, weight_word(7), 32'hffff_ffff);
    reg_write_word(16'h0002, 32'hffff_ffff);
    reg_expect(16'h0002, 32'h0, 32'hffff_ffff);
    reg_expect(16'h01a0, 32'h0, 32'hffff_ffff);
    reg_expect(16'hffff, 32'h0, 32'hffff_ffff);
    reg_expect(ADDR_STATUS, STATUS_IDLE, 32'h0000_ffff);

    // weight and constant writes while running
    feed_end = 2 * BATCH_ENTRIES;
    expected_end_batch = 2;
    enable_engine(1'b1);
    reg_expect(ADDR_CTRL, 32'h1, 32'hffff_ffff);
    while (feed_position < 200)
      @(posedge reg_clk);
    reg_expect(ADDR_STATUS, STATUS_BUSY, 32'h0000_ffff);
    reg_write_word(ADDR_WEIGHT + 21, {20'h0, ~weight_mem[21]});
    reg_expect(ADDR_WEIGHT + 21, weight_word(21), 32'hffff_ffff);
    reg_expect(ADDR_STATUS, STATUS_BUSY | STATUS_DROPPED, 32'h0000_ffff);
    reg_write_word(ADDR_STATUS, STATUS_DROPPED);
    reg_expect(ADDR_STATUS, STATUS_BUSY, 32'h0000_ffff);
    reg_write_word(ADDR_RC2, 32'h0);
    reg_expect(ADDR_RC2, const_word(0), 32'hffff_ffff);
    reg_expect(ADDR_STATUS, STATUS_BUSY | STATUS_DROPPED, 32'h0000_ffff);
    reg_write_word(ADDR_STATUS, 32'hffff_ffff);
    reg_expect(ADDR_STATUS, STATUS_BUSY, 32'h0000_ffff);

    // enable cleared in pass 2, status read across the batch end
    while (feed_position < PASS_ENTRIES + 300)
      @(posedge reg_clk);
    enable_engine(1'b0);
    reg_expect(ADDR_CTRL, 32'h0, 32'hffff_ffff);
    while (force_position < PASS_ENTRIES - 200)
      @(posedge reg_clk);
    do begin
      reg_read_word(ADDR_STATUS, status);
      if (status !== STATUS_BUSY && status !== (32'h0001_0000 | STATUS_IDLE))
        fail($sformatf("status %h near the end of batch 0 is neither the word before nor the one after", status));
      if (status === STATUS_BUSY && force_position == PASS_ENTRIES && cycle - force_last_cycle[0] > 2000)
        fail("status still busy long after the last force beat");
    end while (status === STATUS_BUSY);
    reg_expect(ADDR_STATUS, 32'h0001_0000 | STATUS_IDLE, 32'hffff_ffff);

    // stopped: the engine takes no new batch
    wait_quiet(1500);
    if (desc_position != BATCH_BEATS || force_position != PASS_ENTRIES)
      fail($sformatf("engine went on after enable was cleared (desc %0d, force %0d)", desc_position, force_position));
    reg_expect(ADDR_STATUS, 32'h0001_0000 | STATUS_IDLE, 32'hffff_ffff);

    // writes while stopped are taken
    reg_write_word(ADDR_WEIGHT + 21, {20'h0, ~weight_mem[21]});
    reg_expect(ADDR_WEIGHT + 21, {{20{~weight_mem[21][11]}}, ~weight_mem[21]}, 32'hffff_ffff);
    reg_write_word(ADDR_WEIGHT + 21, {20'h0, weight_mem[21]});
    reg_expect(ADDR_STATUS, 32'h0001_0000 | STATUS_IDLE, 32'hffff_ffff);

    // second batch
    enable_engine(1'b1);
    while (feed_position < BATCH_ENTRIES + 100)
      @(posedge reg_clk);
    enable_engine(1'b0);
    wait_forces(2);
    finish_batches(2);
    reg_expect(ADDR_STATUS, 32'h0002_0000 | STATUS_IDLE, 32'hffff_ffff);
  endtask

  // Read or write at which a reset cuts in. Writes go to CTRL, whose value the
  // test knows, because weights cannot be written while a batch runs.
  task automatic probe_access(input int index, output logic [31:0] data, output bit done);
    if (index % 3 == 2)
      reg_transfer(1'b1, ADDR_CTRL, 32'h1, data, done);
    else
      reg_transfer(1'b0, ADDR_WEIGHT + 16'(index % WEIGHTS), '0, data, done);
    if (done && index % 3 != 2 && data !== weight_word(index % WEIGHTS))
      fail($sformatf("weight %0d read %h across a reset, expected %h", index % WEIGHTS, data, weight_word(index % WEIGHTS)));
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    bit done;
    int limit;

    bring_up();
    feed_end = BATCH_ENTRIES;
    expected_end_batch = 1;
    @(posedge reg_clk);
    enable_engine(1'b1);

    // rst_n with nbr_valid and grad_valid high
    while (!(grad_position >= 3 * ATOM_BEATS + 2 && grad_valid && nbr_valid))
      @(posedge clk);
    pulse_core_reset();
    @(posedge reg_clk);
    reg_write_word(ADDR_CTRL, 32'h1);
    reg_expect(ADDR_STATUS, 32'h0000_0000 | STATUS_BUSY, 32'hffff_fffb);
    while (feed_position < PASS_ENTRIES + 64)
      @(posedge reg_clk);
    enable_engine(1'b0);
    wait_forces(1);
    finish_batches(1);
    reg_expect(ADDR_STATUS, 32'h0001_0000 | STATUS_IDLE, 32'hffff_ffff);

    // rst_n in every clk cycle of a transfer
    limit = access_cycles_max + 4;
    $display("rst_n in each of %0d clk cycles of a register access", limit + 1);
    for (int k = 0; k <= limit; k++) begin
      @(posedge reg_clk);
      fork
        probe_access(k, data, done);
        begin
          @(posedge clk);
          wait_clk(k);
          pulse_core_reset();
        end
      join
      if (!done)
        fail("transfer lost across rst_n");
      @(posedge reg_clk);
      if (k % 3 == 2 && ack_time < core_reset_start)
        reg_expect(ADDR_CTRL, 32'h0, 32'hffff_ffff);
      else if (k % 3 == 2 && ack_time > core_reset_end)
        reg_expect(ADDR_CTRL, 32'h1, 32'hffff_ffff);
      else if (k % 3 != 2)
        reg_expect(ADDR_STATUS, 32'h0, 32'hffff_fffb);
      wait_quiet(core_reset_cycles() + 4);
    end

    // access in the first reg_clk cycle after the release, then a full batch
    force_position = 0;
    fork
      pulse_core_reset();
      begin
        @(posedge clk);
        while (rst_n !== 1'b0)
          @(posedge clk);
        @(posedge reg_clk);
        while (rst_n !== 1'b1)
          @(posedge reg_clk);
        reg_write_word(ADDR_CTRL, 32'h1);
      end
    join
    reg_expect(ADDR_STATUS, STATUS_BUSY, 32'hffff_fffb);
    while (feed_position < PASS_ENTRIES + 64)
      @(posedge reg_clk);
    enable_engine(1'b0);
    wait_forces(1);
    finish_batches(1);
  endtask

  task automatic test_reset_reg();
    logic [31:0] data;
    bit done;
    int limit;
    int round;

    bring_up();
    feed_end = BATCH_ENTRIES;
    expected_end_batch = 1;
    @(posedge reg_clk);
    enable_engine(1'b1);

    // reg_rst_n in every reg_clk cycle of a transfer, while the batch runs
    limit = int'(access_cycles_max * clk_period / reg_period) + 3;
    round = 0;
    while (feed_position < BATCH_ENTRIES - 400) begin
      for (int k = 0; k <= limit && feed_position < BATCH_ENTRIES - 400; k++) begin
        @(posedge reg_clk);
        fork
          probe_access(k + round, data, done);
          begin
            repeat (k) @(posedge reg_clk);
            pulse_reg_reset();
          end
        join
        probe_access(k + round + 1, data, done);
        if (!done)
          fail("access in the first cycle after reg_rst_n was cut short");
        reg_expect(ADDR_CTRL, 32'h1, 32'hffff_ffff);
      end
      round = round + 1;
    end
    $display("%0d rounds of reg_rst_n over %0d reg_clk cycles", round, limit + 1);

    enable_engine(1'b0);
    reg_expect(ADDR_STATUS, STATUS_BUSY, 32'h0000_ffff);
    wait_forces(1);
    finish_batches(1);
    reg_expect(ADDR_STATUS, 32'h0001_0000 | STATUS_IDLE, 32'hffff_ffff);
  endtask

  // Random register traffic until the other branch pulls reg_rst_n.
  task automatic random_traffic(input int first);
    logic [31:0] data;
    bit done;
    int index;
    index = first;
    stop_traffic = 1'b0;
    while (!stop_traffic) begin
      probe_access(index, data, done);
      index = index + random_range(1, 5);
      if (random_range(0, 3) == 0)
        repeat (random_range(1, 6)) @(posedge reg_clk);
      else
        @(posedge reg_clk);
    end
  endtask

  task automatic test_reset_both();
    int limit;
    int delay;
    int resets_in_batch;

    bring_up();
    feed_end = BATCH_ENTRIES;
    expected_end_batch = 1;
    limit = access_cycles_max + 4;
    resets_in_batch = 0;
    $display("both resets in each of %0d clk cycles of a register access", limit + 1);

    // both resets at a random point, in every clk cycle of a transfer
    for (int k = 0; k <= limit; k++) begin
      @(posedge reg_clk);
      enable_engine(1'b1);
      delay = (k % 6 == 0) ? random_range(0, batch_formula(TURNAROUND_DEFAULT) - 400) : random_range(0, 300);
      fork
        random_traffic(k);
        begin
          wait_clk(delay);
          @(posedge clk);
          while (!(reg_req === 1'b1 && reg_ack === 1'b0))
            @(posedge clk);
          wait_clk(k);
          if (feed_position > 0)
            resets_in_batch = resets_in_batch + 1;
          fork
            pulse_core_reset();
            begin
              pulse_reg_reset();
              reg_expect(ADDR_WEIGHT + 16'(k), weight_word(k), 32'hffff_ffff);
            end
          join
        end
      join
      reg_expect(ADDR_STATUS, 32'h0, 32'hffff_fffb);
    end
    $display("%0d of %0d resets met a batch in progress", resets_in_batch, limit + 1);

    // a full batch after one more reset, in case the last one met a finished batch
    force_position = 0;
    pulse_core_reset();
    @(posedge reg_clk);
    enable_engine(1'b1);
    while (feed_position < PASS_ENTRIES + 64)
      @(posedge reg_clk);
    enable_engine(1'b0);
    wait_forces(1);
    finish_batches(1);
    reg_expect(ADDR_STATUS, 32'h0001_0000 | STATUS_IDLE, 32'hffff_ffff);
  endtask

  // Slot-63 force beats held on the port while the next batch starts, first
  // with enable kept set, then across a stop and a restart.
  task automatic test_force_hold();
    logic [31:0] status;

    if (case_batches < 4)
      fail("the force hold needs a case of four batches");
    bring_up();
    feed_end = 4 * BATCH_ENTRIES;
    expected_end_batch = 4;
    force_hold_at = SLOT63_FORCE;
    @(posedge reg_clk);
    enable_engine(1'b1);

    // enable kept set
    while (force_hold_at >= 0)
      @(posedge clk);
    while (force_hold_left > 0)
      @(posedge clk);
    if (force_position != SLOT63_FORCE)
      fail("a force beat moved while force_ready was low");
    $display("batch 0: force beat %0d held for %0d cycles from cycle %0d, %0d descriptor beats of batch 1 out by then",
             SLOT63_FORCE, FORCE_HOLD_CYCLES, force_hold_start, desc_position - BATCH_BEATS);

    // enable cleared in batch 1, set again while its last forces are held
    while (feed_position < BATCH_ENTRIES + PASS_ENTRIES + 64)
      @(posedge reg_clk);
    enable_engine(1'b0);
    force_hold_at = PASS_ENTRIES + SLOT63_FORCE;
    while (force_hold_at >= 0)
      @(posedge clk);
    @(posedge reg_clk);
    do begin
      reg_read_word(ADDR_STATUS, status);
    end while (status[2] !== 1'b1);
    if (status !== (32'h0002_0000 | STATUS_IDLE))
      fail($sformatf("status %h at the stop after batch 1, expected %h", status, 32'h0002_0000 | STATUS_IDLE));
    enable_engine(1'b1);
    if (force_hold_left == 0 || force_position != PASS_ENTRIES + SLOT63_FORCE)
      fail("enable was set again only after the held force beats had left");
    $display("batch 1: force beat %0d held from cycle %0d, enable set again at cycle %0d",
             SLOT63_FORCE, force_hold_start, cycle);
    while (force_hold_left > 0)
      @(posedge clk);
    if (force_position != PASS_ENTRIES + SLOT63_FORCE)
      fail("a force beat moved while force_ready was low");

    while (feed_position < 3 * BATCH_ENTRIES + 64)
      @(posedge reg_clk);
    enable_engine(1'b0);
    wait_forces(4);
    finish_batches(4);
  endtask

  // Places the reg_clk edge that first samples the request in the clk cycle
  // that starts OFFSET edges after slot 62 of tile 0 left on force_data. The
  // clock is stretched for it, which only moves its phase against clk.
  task automatic read_status_at(input int batch, input int offset, output logic [31:0] status);
    realtime target;
    real lead;
    while (force_position <= batch * PASS_ENTRIES + SLOT63_FORCE - TILES)
      @(posedge clk);
    target = slot62_force_time[batch] + (offset + 0.5) * clk_period;
    @(posedge reg_clk);
    lead = target - $realtime - 2.0 * reg_period;
    if (lead < 0.0)
      fail($sformatf("status read for batch %0d offset %0d comes too late to place", batch, offset));
    reg_slip = lead - reg_period * $floor(lead / reg_period);
    while ($realtime < target - reg_period - 0.01)
      @(posedge reg_clk);
    if ($realtime > target - reg_period + 0.01)
      fail($sformatf("status read launched at %0t, not at %0t", $realtime, target - reg_period));
    reg_read_word(ADDR_STATUS, status);
  endtask

  // One STATUS read per batch end, placed at every clk cycle of a window
  // around it. Even batches end with enable kept set, odd ones at a stop.
  task automatic test_status_edge();
    logic [31:0] status;
    logic [31:0] word_before;
    logic [31:0] word_after;
    string results [0:1];
    int batches;
    bit stop;

    batches = 2 * (STATUS_OFFSET_LAST - STATUS_OFFSET_FIRST + 1);
    if (batches > MAX_RUN_BATCHES)
      fail("the status sweep needs more batches than the bench keeps");
    bring_up();
    feed_end = batches * BATCH_ENTRIES;
    expected_end_batch = batches;
    results[0] = "";
    results[1] = "";
    @(posedge reg_clk);
    enable_engine(1'b1);

    for (int b = 0; b < batches; b++) begin
      stop = b % 2 == 1;
      if (stop) begin
        while (feed_position < b * BATCH_ENTRIES + PASS_ENTRIES + 64)
          @(posedge reg_clk);
        enable_engine(1'b0);
      end

      read_status_at(b, STATUS_OFFSET_FIRST + b / 2, status);
      word_before = {16'(b), 16'h0} | STATUS_BUSY;
      word_after = {16'(b + 1), 16'h0} | (stop ? STATUS_IDLE : STATUS_BUSY);
      if (status !== word_before && status !== word_after)
        fail($sformatf("status %h at the end of batch %0d (offset %0d), expected %h or %h",
                       status, b, STATUS_OFFSET_FIRST + b / 2, word_before, word_after));
      results[stop] = {results[stop], status === word_before ? "b" : "a"};

      if (stop) begin
        do begin
          reg_read_word(ADDR_STATUS, status);
        end while (status[2] !== 1'b1);
        if (b + 1 < batches)
          enable_engine(1'b1);
      end
    end
    wait_forces(batches);
    finish_batches(batches);

    // both ends of the window must lie on either side of the batch end
    $display("status at offsets %0d to %0d, b before and a after the batch end: %s with enable set, %s at a stop",
             STATUS_OFFSET_FIRST, STATUS_OFFSET_LAST, results[0], results[1]);
    for (int k = 0; k < 2; k++) begin
      if (results[k][0] != "b" || results[k][results[k].len() - 1] != "a")
        fail($sformatf("the status reads %s do not straddle the batch end", results[k]));
    end
  endtask

  // Weight read whose request stays up until the acknowledge, whatever the
  // resets do.
  task automatic wait_ack_level(input logic level, input string message);
    int waited;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited = waited + 1;
      if (waited > 400)
        fail(message);
    end while (reg_ack !== level);
  endtask

  task automatic held_read(input int index, output bit early);
    master_request <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= ADDR_WEIGHT + 16'(index);
    reg_wdata <= '0;

    wait_ack_level(1'b1, $sformatf("no acknowledge for the read of weight %0d", index));
    early = rst_n !== 1'b1 || reg_rst_n !== 1'b1;
    if (reg_rdata !== weight_word(index))
      fail($sformatf("weight %0d read %h across a reset, expected %h", index, reg_rdata, weight_word(index)));
    master_request <= 1'b0;

    wait_ack_level(1'b0, $sformatf("reg_ack stuck high after the read of weight %0d", index));
  endtask

  // reg_rst_n, both resets or rst_n at every phase around the acknowledge of a
  // read, for the minimum length. The reg_rdata monitor checks every edge.
  task automatic test_rdata_reset();
    string kinds [0:2];
    int early_count [0:2];
    int late_count [0:2];
    realtime delay;
    realtime length;
    int index;
    bit early;

    for (int kind = 0; kind < 3; kind++) begin
      early_count[kind] = 0;
      late_count[kind] = 0;
    end
    kinds[0] = "reg_rst_n";
    kinds[1] = "both resets";
    kinds[2] = "rst_n";
    length = RESET_MIN_REG * reg_period;
    if (length < RESET_MIN_CLK * clk_period)
      length = RESET_MIN_CLK * clk_period;
    bring_up();
    master_holds = 1'b1;
    index = 0;

    for (int step = 0; step <= (RDATA_RESET_LAST_PS - RDATA_RESET_FIRST_PS) / RDATA_RESET_STEP_PS; step++) begin
      delay = (RDATA_RESET_FIRST_PS + step * RDATA_RESET_STEP_PS) / 1000.0;
      for (int kind = 0; kind < 3; kind++) begin
        // a word unlike the last, so that a change shows
        index = (index + 1) % WEIGHTS;
        while (weight_word(index) === reg_rdata)
          index = (index + 1) % WEIGHTS;

        @(posedge reg_clk);
        fork
          held_read(index, early);
          begin
            #(delay);
            if (kind != 2)
              reg_rst_n = 1'b0;
            if (kind != 0)
              rst_n = 1'b0;
            #(length);
            reg_rst_n = 1'b1;
            rst_n = 1'b1;
          end
        join
        if (early)
          early_count[kind] = early_count[kind] + 1;
        else
          late_count[kind] = late_count[kind] + 1;
        repeat (4) @(posedge reg_clk);
      end
    end
    master_holds = 1'b0;

    for (int kind = 0; kind < 3; kind++) begin
      $display("%s: %0d reads acknowledged before the reset ended, %0d after", kinds[kind], early_count[kind], late_count[kind]);
      if (early_count[kind] == 0 || late_count[kind] == 0)
        fail($sformatf("the %s sweep does not cross the acknowledge", kinds[kind]));
    end
    reg_expect(ADDR_STATUS, STATUS_IDLE, 32'hffff_ffff);
  endtask

  task automatic clear_state();
    cycle = 0;
    checking = 1'b0;
    stress = 1'b0;
    feed_position = 0;
    feed_end = 0;
    desc_position = 0;
    grad_position = 0;
    force_position = 0;
    expected_end_batch = 0;
    atoms_described = 0;
    feed_gap = 0;
    grad_gap = 0;
    desc_ready_left = 0;
    desc_hold = 0;
    force_low_cycles = 0;
    entries_in_stall = 0;
    gradients_in_stall = 0;
    force_ready_left = 0;
    force_hold_at = -1;
    force_hold_left = 0;
    master_holds = 1'b0;
    reg_slip = 0.0;
    core_reset_age = 0;
    reg_reset_age = 0;
    core_reset_age_reg = 0;
    for (int b = 0; b < MAX_RUN_BATCHES; b++) begin
      turnaround[b] = TURNAROUND_DEFAULT;
      accept_period[b] = 0;
    end
  endtask

  task automatic report_totals();
    $display("%0d cycles, %0d register accesses, longest access %0d cycles", cycle, register_accesses, access_cycles_max);
  endtask

  task automatic run_test(input int seed);
    clear_state();

    // Icarus cannot switch on a string, so the choices are if chains
    if (test_name == "workload" || test_name == "slowfit" || test_name == "force_hold" || test_name == "status_edge")
      case_name = "workload";
    else if (test_name == "backpressure" || test_name == "regport")
      case_name = "stress";
    else if (test_name == "edges")
      case_name = "edges";
    else
      case_name = "single";
    if ($value$plusargs("case=%s", case_name))
      $display("case %s chosen by plusarg", case_name);
    watchdog_cycles = 60000;
    if (test_name == "workload" || test_name == "backpressure" || test_name == "reset_both")
      watchdog_cycles = 120000;
    if (test_name == "status_edge")
      watchdog_cycles = 2 * (STATUS_OFFSET_LAST - STATUS_OFFSET_FIRST + 1) * 6000 + 20000;
    load_case();
    $display("test %s, case %s (%0d batches), clk %0.3f ns, reg_clk phase %0.3f ns, seed %0d",
             test_name, case_name, case_batches, clk_period, reg_phase, seed);

    if (test_name == "workload")
      test_workload();
    else if (test_name == "slowfit")
      test_slowfit();
    else if (test_name == "backpressure")
      test_backpressure();
    else if (test_name == "regport")
      test_regport();
    else if (test_name == "reset_core")
      test_reset_core();
    else if (test_name == "reset_reg")
      test_reset_reg();
    else if (test_name == "reset_both")
      test_reset_both();
    else if (test_name == "edges")
      test_edges();
    else if (test_name == "single")
      test_batches();
    else if (test_name == "force_hold")
      test_force_hold();
    else if (test_name == "status_edge")
      test_status_edge();
    else if (test_name == "rdata_reset")
      test_rdata_reset();
    else
      fail($sformatf("unknown test %s", test_name));
    report_totals();
  endtask

  // MAIN
  // +test= may name several tests, separated by commas, which run in turn.
  initial begin
    string tests;
    int seed;
    int first;
    clear_state();

    if (!$value$plusargs("test=%s", tests))
      tests = "single";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545_f491 ^ seed;
    void'(random_word());

    first = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests[i] == ",") begin
        test_name = tests.substr(first, i - 1);
        run_test(seed);
        first = i + 1;
      end
    end

    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
