// Wrangel-TLC top-level testbench
`timescale 1ns/1ps

module wrangel_tlc_tb;

  // Register map
  localparam logic [11:0] REG_ID                 = 12'h000;
  localparam logic [11:0] REG_STATUS             = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS         = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE         = 12'h00C;
  localparam logic [11:0] REG_COMMAND            = 12'h010;
  localparam logic [11:0] REG_SMP_CONTROL        = 12'h100;
  localparam logic [11:0] REG_NCO_BASE           = 12'h104;
  localparam logic [11:0] REG_TX_DELAY           = 12'h108;
  localparam logic [11:0] REG_ENV_SHIFT          = 12'h10C;
  localparam logic [11:0] REG_FILTER_TAP0        = 12'h110;
  localparam logic [11:0] REG_EST_CONTROL        = 12'h180;
  localparam logic [11:0] REG_SMP_RX_SAMPLES     = 12'h200;
  localparam logic [11:0] REG_SMP_RX_DROPS       = 12'h204;
  localparam logic [11:0] REG_SMP_FIFO_OVERFLOWS = 12'h208;
  localparam logic [11:0] REG_SMP_FLL_CORR       = 12'h20C;
  localparam logic [11:0] REG_SMP_COEF_SETS      = 12'h210;
  localparam logic [11:0] REG_SMP_COEF_SHIFT     = 12'h214;
  localparam logic [11:0] REG_SMP_COEF0          = 12'h220;
  localparam logic [11:0] REG_EST_SUBBLOCKS      = 12'h280;
  localparam logic [11:0] REG_EST_SOLVES_OK      = 12'h284;
  localparam logic [11:0] REG_EST_SOLVES_FAILED  = 12'h288;
  localparam logic [11:0] REG_EST_SOLVE_CYCLES   = 12'h28C;
  localparam logic [11:0] REG_EST_FIFO_PEAK      = 12'h290;

  // Register fields
  localparam logic [31:0] STATUS_SMP_RESET = 32'h1;
  localparam logic [31:0] STATUS_EST_RESET = 32'h2;
  localparam logic [31:0] STATUS_SMP_BUSY = 32'h4;
  localparam logic [31:0] STATUS_EST_BUSY = 32'h8;
  localparam logic [31:0] IRQ_COEF_SET = 32'h1;
  localparam logic [31:0] IRQ_SOLVE_FAILED = 32'h2;
  localparam logic [31:0] IRQ_FIFO_OVERFLOW = 32'h4;
  localparam logic [31:0] IRQ_RX_DROP = 32'h8;
  localparam logic [31:0] APPLY_SMP = 32'h1;
  localparam logic [31:0] APPLY_EST = 32'h2;
  localparam logic [31:0] SNAPSHOT_SMP = 32'h4;
  localparam logic [31:0] SNAPSHOT_EST = 32'h8;
  localparam int SMP = 0;
  localparam int EST = 1;

  // Sizes and limits
  localparam int STIM_DEPTH = 1 << 17;
  localparam int INGREDIENT_DEPTH = 1 << 15;
  localparam int SET_DEPTH = 256;
  localparam int CONFIG_COUNT = 16;
  localparam int LATENCY_LIMIT = 40;
  localparam int SUBBLOCK_SAMPLES = 512;
  localparam int APB_TIMEOUT = 2000;
  localparam int REPORT_LIMIT = 12;
  localparam real EST_PERIOD = 0.888889;
  localparam real PCLK_PERIOD = 5.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam logic [260:0] ZERO_SET = '0;
  localparam int JAMMER_WORD = 2048000;
  // settled FLL bound of the specification for the FLL cases' gains
  localparam int FLL_TOLERANCE = 100;

  // Clock periods in use
  real smp_period = 1.017253;
  real est_period = EST_PERIOD;

  // Ports
  logic clk_smp = 1'b0;
  logic clk_est = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_smp_n = 1'b0;
  logic rst_est_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [31:0] rx_in_tdata = '0;
  logic rx_in_tvalid = 1'b0;
  logic [31:0] tx_ref_tdata = '0;
  logic tx_ref_tvalid = 1'b0;
  logic [31:0] rx_out_tdata;
  logic rx_out_tvalid;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;

  wrangel_tlc dut (
    .clk_smp(clk_smp),
    .clk_est(clk_est),
    .pclk(pclk),
    .scan_clk(scan_clk),
    .rst_smp_n(rst_smp_n),
    .rst_est_n(rst_est_n),
    .presetn(presetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rx_in_tdata(rx_in_tdata),
    .rx_in_tvalid(rx_in_tvalid),
    .tx_ref_tdata(tx_ref_tdata),
    .tx_ref_tvalid(tx_ref_tvalid),
    .rx_out_tdata(rx_out_tdata),
    .rx_out_tvalid(rx_out_tvalid),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq)
  );

  // Clock generators
  // Edges are placed from absolute times, so rounding to 1 ps never accumulates.
  initial begin : smp_clock
    real next_edge;
    next_edge = 0.300;
    forever begin
      #(next_edge - $realtime);
      clk_smp = ~clk_smp;
      next_edge = next_edge + smp_period / 2.0;
    end
  end

  initial begin : est_clock
    real next_edge;
    next_edge = 0.170;
    forever begin
      #(next_edge - $realtime);
      clk_est = ~clk_est;
      next_edge = next_edge + est_period / 2.0;
    end
  end

  initial begin : apb_clock
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  // Run scan_clk where a run asks for it; in functional mode it only reaches the clock muxes
  bit scan_clock_on = 1'b0;

  initial begin : scan_clock
    forever begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = scan_clock_on ? ~scan_clk : 1'b0;
    end
  end

  // Run state and reporting
  string test_name;
  int failures = 0;
  int sample_failures = 0;
  real watchdog_ns = 200000.0;

  function automatic void fail(input string reason);
    failures++;
    $display("BENCH FAIL %s", reason);
  endfunction

  function automatic void note(input string message);
    $display("[%9.3f us] %s", $realtime / 1000.0, message);
  endfunction

  initial begin : watchdog
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog expired at %0.1f us in run %s", $realtime / 1000.0, test_name));
        $finish;
      end
    end
  end

  // Case files
  logic [66:0] stim [STIM_DEPTH];
  logic [224:0] ingredient [INGREDIENT_DEPTH];
  logic [261:0] model_set [SET_DEPTH];
  logic [1:0] model_solve [SET_DEPTH];
  logic [24:0] model_corr [INGREDIENT_DEPTH];
  logic [24:0] config_word [CONFIG_COUNT];
  int stim_count;
  int stim_used;
  int ingredient_count;
  int set_count;
  int solve_count;
  int corr_count;
  string case_name;

  // Configuration of the current case
  int cfg_tx_delay;
  int cfg_env_shift;
  int cfg_nco_base;
  int cfg_fll_enable;
  int cfg_fll_kp_shift;
  int cfg_fll_ki_shift;
  logic [15:0] cfg_filter_tap [6];
  int cfg_cancel_enable;
  int cfg_est_enable;
  int cfg_reg_shift;
  int cfg_floor_shift;

  // Ingredients of a second case that shares the stimulus and differs only in the filter taps,
  // for outputs computed after a tap switch (tap_side 1)
  logic [224:0] ingredient_alt [INGREDIENT_DEPTH];
  string alt_case_name = "";
  int tap_side = 0;
  int tap_switches_pending = 0;
  int tap_switches_seen = 0;

  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Load one case folder
  // Each memory is one bit wider than its lines and preset with that bit high, so the first
  // entry still holding it marks the end of the file.
  task automatic load_case(input string name, output bit loaded);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    loaded = 1'b1;
    foreach (stim[i])
      stim[i] = {1'b1, 66'd0};
    foreach (ingredient[i])
      ingredient[i] = {1'b1, 224'd0};
    foreach (model_set[i])
      model_set[i] = {1'b1, 261'd0};
    foreach (model_solve[i])
      model_solve[i] = 2'b10;
    foreach (config_word[i])
      config_word[i] = {1'b1, 24'd0};
    foreach (model_corr[i])
      model_corr[i] = {1'b1, 24'd0};

    if (!file_present({folder, "config.hex"}) || !file_present({folder, "stim.hex"}) ||
        !file_present({folder, "ingredients.hex"}) || !file_present({folder, "sets.hex"}) ||
        !file_present({folder, "solves.hex"}) || !file_present({folder, "corr.hex"})) begin
      fail($sformatf("case %s is missing from tests/cases", name));
      loaded = 1'b0;
      return;
    end
    $readmemh({folder, "config.hex"}, config_word);
    $readmemh({folder, "stim.hex"}, stim);
    $readmemh({folder, "ingredients.hex"}, ingredient);
    $readmemh({folder, "sets.hex"}, model_set);
    $readmemh({folder, "solves.hex"}, model_solve);
    $readmemh({folder, "corr.hex"}, model_corr);

    stim_count = 0;
    while (stim_count < STIM_DEPTH && !stim[stim_count][66])
      stim_count++;

    // Play the idle tail only as far as the last output needs
    stim_used = stim_count;
    while (stim_used > 0 && stim[stim_used - 1][65:64] == 2'b00)
      stim_used--;
    stim_used = stim_used + 64 < stim_count ? stim_used + 64 : stim_count;
    ingredient_count = 0;
    while (ingredient_count < INGREDIENT_DEPTH && !ingredient[ingredient_count][224])
      ingredient_count++;
    set_count = 0;
    while (set_count < SET_DEPTH && !model_set[set_count][261])
      set_count++;
    solve_count = 0;
    while (solve_count < SET_DEPTH && !model_solve[solve_count][1])
      solve_count++;
    corr_count = 0;
    while (corr_count < INGREDIENT_DEPTH && !model_corr[corr_count][24])
      corr_count++;
    if (corr_count != ingredient_count)
      fail($sformatf("case %s: corr.hex has %0d lines for %0d samples", name, corr_count,
                     ingredient_count));
    for (int i = 0; i < CONFIG_COUNT; i++)
      if (config_word[i][24]) begin
        fail($sformatf("case %s: config.hex has fewer than %0d values", name, CONFIG_COUNT));
        loaded = 1'b0;
      end
    if (stim_count == STIM_DEPTH || ingredient_count == INGREDIENT_DEPTH)
      fail($sformatf("case %s is longer than the testbench memories", name));

    cfg_tx_delay = int'(config_word[0][9:0]);
    cfg_env_shift = int'(config_word[1][3:0]);
    cfg_nco_base = int'(config_word[2][23:0]);
    cfg_fll_enable = int'(config_word[3][0]);
    cfg_fll_kp_shift = int'(config_word[4][4:0]);
    cfg_fll_ki_shift = int'(config_word[5][4:0]);
    for (int i = 0; i < 6; i++)
      cfg_filter_tap[i] = config_word[6 + i][15:0];
    cfg_cancel_enable = int'(config_word[12][0]);
    cfg_est_enable = int'(config_word[13][0]);
    cfg_reg_shift = int'(config_word[14][4:0]);
    cfg_floor_shift = int'(config_word[15][4:0]);
    note($sformatf("case %s: %0d cycles, %0d samples, %0d closes, %0d sets, TX_DELAY %0d, NCO_BASE %0d",
                   name, stim_count, ingredient_count, solve_count, set_count, cfg_tx_delay,
                   cfg_nco_base));
  endtask

  // Canceller arithmetic
  function automatic longint rnd(input longint value, input int shift);
    if (shift == 0)
      return value;
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat16(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic longint signed16(input logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic logic [31:0] cancel(input logic [223:0] item, input logic [260:0] set);
    longint r_i, r_q, b_i, b_q, lo_c, lo_s, envelope;
    longint f_i, f_q, fs_i, fs_q, g_i, g_q, p_i, p_q, y_i, y_q;
    int shift;
    if (cfg_cancel_enable == 0)
      return item[223:192];
    r_i = signed16(item[207:192]);
    r_q = signed16(item[223:208]);
    b_i = signed16(item[175:160]);
    b_q = signed16(item[191:176]);
    lo_c = signed16(item[159:144]);
    lo_s = signed16(item[143:128]);
    f_i = 0;
    f_q = 0;
    for (int k = 0; k < 8; k++) begin
      envelope = {48'd0, item[127 - 16 * k -: 16]};
      f_i += signed16(set[32 * k +: 16]) * envelope;
      f_q += signed16(set[32 * k + 16 +: 16]) * envelope;
    end
    shift = int'(set[260:256]);
    fs_i = sat16(rnd(f_i, shift));
    fs_q = sat16(rnd(f_q, shift));
    g_i = sat16(rnd(fs_i * lo_c - fs_q * lo_s, 15));
    g_q = sat16(rnd(fs_i * lo_s + fs_q * lo_c, 15));
    p_i = sat16(rnd(b_i * g_i - b_q * g_q, 15));
    p_q = sat16(rnd(b_i * g_q + b_q * g_i, 15));
    y_i = sat16(r_i - p_i);
    y_q = sat16(r_q - p_q);
    return {y_q[15:0], y_i[15:0]};
  endfunction

  function automatic string iq(input logic [31:0] word);
    return $sformatf("(%0d,%0d)", signed16(word[15:0]), signed16(word[31:16]));
  endfunction

  // APB master
  // Inputs change on the falling pclk edge and responses are sampled 1 ps before the rising
  // edge, so no result depends on the order of events at the edge itself.
  bit apb_abandoned = 1'b0;
  realtime apb_complete_time;

  function automatic real next_pclk_rise();
    return $ceil(($realtime - PCLK_PERIOD / 2.0) / PCLK_PERIOD) * PCLK_PERIOD + PCLK_PERIOD / 2.0;
  endfunction

  // One transfer, with its setup phase driven at once (immediate) or on the next falling edge
  task automatic apb_transfer(input bit immediate, input bit write, input logic [11:0] address,
                              input logic [31:0] data, output logic [31:0] read_data,
                              output bit error, output int waits);
    if (immediate) begin
      if (next_pclk_rise() - $realtime < 0.05)
        #0.1;
    end else begin
      @(negedge pclk);
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'd0;
    #(next_pclk_rise() - $realtime + PCLK_PERIOD / 2.0);
    penable = 1'b1;
    waits = 0;
    apb_abandoned = 1'b0;
    forever begin
      #(PCLK_PERIOD / 2.0 - 0.001);
      if (presetn !== 1'b1) begin
        apb_abandoned = 1'b1;
        break;
      end
      if (pready === 1'b1)
        break;
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB %s of 0x%03h never completed", write ? "write" : "read", address));
        break;
      end
      #(PCLK_PERIOD / 2.0 + 0.001);
    end
    read_data = prdata;
    error = (pslverr === 1'b1) || apb_abandoned;
    apb_complete_time = $realtime + 0.001;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  endtask

  // Requests to the driver process
  // Every transfer runs in the one driver process, in the order requested, so its code exists
  // once in the simulation and no two callers can overlap on the bus.
  localparam int APB_SLOTS = 64;
  bit apb_request_immediate [APB_SLOTS];
  bit apb_request_write [APB_SLOTS];
  logic [11:0] apb_request_address [APB_SLOTS];
  logic [31:0] apb_request_data [APB_SLOTS];
  logic [31:0] apb_response_data [APB_SLOTS];
  bit apb_response_error [APB_SLOTS];
  int apb_response_waits [APB_SLOTS];
  int apb_issued = 0;
  int apb_completed = 0;
  bit race_armed = 1'b0;
  bit race_go = 1'b0;
  event apb_kick;
  event apb_finished;

  initial begin : apb_driver
    int slot;
    forever begin
      while (apb_issued <= apb_completed)
        @(apb_kick);
      slot = apb_completed % APB_SLOTS;
      if (race_armed) begin
        race_armed = 1'b0;
        race_go = 1'b1;
      end
      apb_transfer(apb_request_immediate[slot], apb_request_write[slot],
                   apb_request_address[slot], apb_request_data[slot], apb_response_data[slot],
                   apb_response_error[slot], apb_response_waits[slot]);
      apb_completed++;
      -> apb_finished;
    end
  end

  task automatic apb_access(input bit immediate, input bit write, input logic [11:0] address,
                            input logic [31:0] data, output logic [31:0] read_data,
                            output bit error, output int waits);
    int ticket;
    ticket = apb_issued;
    apb_request_immediate[ticket % APB_SLOTS] = immediate;
    apb_request_write[ticket % APB_SLOTS] = write;
    apb_request_address[ticket % APB_SLOTS] = address;
    apb_request_data[ticket % APB_SLOTS] = data;
    apb_issued++;
    -> apb_kick;
    while (apb_completed <= ticket)
      @(apb_finished);
    read_data = apb_response_data[ticket % APB_SLOTS];
    error = apb_response_error[ticket % APB_SLOTS];
    waits = apb_response_waits[ticket % APB_SLOTS];
  endtask

  function automatic string response_name(input bit error);
    return error ? "PSLVERR" : "OKAY";
  endfunction

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    int waits;
    apb_access(1'b0, 1'b1, address, data, unused, error, waits);
    if (error)
      fail($sformatf("APB write of 0x%08h to 0x%03h gave PSLVERR", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    apb_access(1'b0, 1'b0, address, 32'd0, data, error, waits);
    if (error)
      fail($sformatf("APB read of 0x%03h gave PSLVERR", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value,
                     expected));
  endtask

  task automatic command(input logic [31:0] bits);
    apb_write(REG_COMMAND, bits);
  endtask

  // Read-back registers
  typedef struct {
    logic [260:0] set;
    logic [31:0] rx_samples;
    logic [31:0] rx_drops;
    logic [31:0] fifo_overflows;
    logic [31:0] fll_corr;
    logic [31:0] coef_sets;
    logic [31:0] subblocks;
    logic [31:0] solves_ok;
    logic [31:0] solves_failed;
    logic [31:0] solve_cycles;
    logic [31:0] fifo_peak;
  } snapshot_t;

  // Read-back register lists
  localparam int SMP_VIEW_WORDS = 14;
  localparam int EST_VIEW_WORDS = 5;
  localparam logic [11:0] SMP_VIEW_ADDRESS [SMP_VIEW_WORDS] = '{
    12'h220, 12'h224, 12'h228, 12'h22C, 12'h230, 12'h234, 12'h238, 12'h23C,
    REG_SMP_COEF_SHIFT, REG_SMP_RX_SAMPLES, REG_SMP_RX_DROPS, REG_SMP_FIFO_OVERFLOWS,
    REG_SMP_FLL_CORR, REG_SMP_COEF_SETS};
  localparam logic [11:0] EST_VIEW_ADDRESS [EST_VIEW_WORDS] = '{
    REG_EST_SUBBLOCKS, REG_EST_SOLVES_OK, REG_EST_SOLVES_FAILED, REG_EST_SOLVE_CYCLES,
    REG_EST_FIFO_PEAK};

  task automatic read_smp_view(inout snapshot_t view);
    logic [31:0] word [SMP_VIEW_WORDS];
    for (int i = 0; i < SMP_VIEW_WORDS; i++)
      apb_read(SMP_VIEW_ADDRESS[i], word[i]);
    for (int k = 0; k < 8; k++)
      view.set[32 * k +: 32] = word[k];
    view.set[260:256] = word[8][4:0];
    view.rx_samples = word[9];
    view.rx_drops = word[10];
    view.fifo_overflows = word[11];
    view.fll_corr = word[12];
    view.coef_sets = word[13];
  endtask

  task automatic read_est_view(inout snapshot_t view);
    logic [31:0] word [EST_VIEW_WORDS];
    for (int i = 0; i < EST_VIEW_WORDS; i++)
      apb_read(EST_VIEW_ADDRESS[i], word[i]);
    view.subblocks = word[0];
    view.solves_ok = word[1];
    view.solves_failed = word[2];
    view.solve_cycles = word[3];
    view.fifo_peak = word[4];
  endtask

  // Snapshot server
  // The checker and the run both take snapshots, so requests are served in turn by one process.
  localparam int SNAPSHOT_SLOTS = 8;
  bit snapshot_request_all [SNAPSHOT_SLOTS];
  snapshot_t snapshot_result [SNAPSHOT_SLOTS];
  int snapshot_issued = 0;
  int snapshot_completed = 0;
  event snapshot_kick;
  event snapshot_finished;

  initial begin : snapshot_server
    int slot;
    snapshot_t view;
    forever begin
      while (snapshot_issued <= snapshot_completed)
        @(snapshot_kick);
      slot = snapshot_completed % SNAPSHOT_SLOTS;
      command(SNAPSHOT_SMP);
      if (snapshot_request_all[slot])
        command(SNAPSHOT_EST);
      read_smp_view(view);
      if (snapshot_request_all[slot])
        read_est_view(view);
      snapshot_result[slot] = view;
      snapshot_completed++;
      -> snapshot_finished;
    end
  end

  task automatic take_snapshot(input bit all, output snapshot_t view);
    int ticket;
    ticket = snapshot_issued;
    snapshot_request_all[ticket % SNAPSHOT_SLOTS] = all;
    snapshot_issued++;
    -> snapshot_kick;
    while (snapshot_completed <= ticket)
      @(snapshot_finished);
    view = snapshot_result[ticket % SNAPSHOT_SLOTS];
  endtask

  task automatic snapshot_smp(output snapshot_t view);
    take_snapshot(1'b0, view);
  endtask

  task automatic snapshot_all(output snapshot_t view);
    take_snapshot(1'b1, view);
  endtask

  task automatic read_active_set(output logic [260:0] set);
    snapshot_t view;
    take_snapshot(1'b0, view);
    set = view.set;
  endtask

  function automatic int fll_correction(input snapshot_t view);
    return int'($signed(view.fll_corr));
  endfunction

  // FLL correction of the model after a sample, which holds while no sample comes
  function automatic int model_correction(input int sample);
    return int'($signed(model_corr[sample][23:0]));
  endfunction

  // Wait until the STATUS bits in mask are clear
  task automatic wait_status_clear(input logic [31:0] mask, input string what);
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      apb_read(REG_STATUS, status);
      if ((status & mask) == 0)
        return;
    end
    fail($sformatf("%s: STATUS stays 0x%08h", what, status));
  endtask

  // Configuration of the current case
  function automatic logic [31:0] smp_control_word();
    return 32'(cfg_cancel_enable | (cfg_fll_enable << 1) | (cfg_fll_kp_shift << 8) |
               (cfg_fll_ki_shift << 16));
  endfunction

  function automatic logic [31:0] est_control_word(input int floor_shift);
    return 32'(cfg_est_enable | (cfg_reg_shift << 8) | (floor_shift << 16));
  endfunction

  task automatic write_smp_shadow();
    logic [11:0] address [10];
    logic [31:0] value [10];
    address[0] = REG_SMP_CONTROL;
    value[0] = smp_control_word();
    address[1] = REG_NCO_BASE;
    value[1] = 32'(cfg_nco_base);
    address[2] = REG_TX_DELAY;
    value[2] = 32'(cfg_tx_delay);
    address[3] = REG_ENV_SHIFT;
    value[3] = 32'(cfg_env_shift);
    for (int i = 0; i < 6; i++) begin
      address[4 + i] = REG_FILTER_TAP0 + 12'(4 * i);
      value[4 + i] = {16'd0, cfg_filter_tap[i]};
    end
    for (int i = 0; i < 10; i++)
      apb_write(address[i], value[i]);
  endtask

  task automatic configure_case();
    write_smp_shadow();
    apb_write(REG_EST_CONTROL, est_control_word(cfg_floor_shift));
    command(APPLY_SMP);
    command(APPLY_EST);
    wait_status_clear(32'hF, "configuration");
    expect_register(REG_TX_DELAY, 32'(cfg_tx_delay), "shadow read-back");
    expect_register(REG_SMP_CONTROL, smp_control_word(), "shadow read-back");
  endtask

  // Sample stream state
  typedef struct packed {
    logic [31:0] index;
    logic [31:0] data;
    logic [63:0] cycle;
    logic [63:0] in_cycle;
  } observed_t;

  longint smp_cycle = 0;
  bit stim_active = 1'b0;
  int stim_position = 0;
  int stim_end = 0;
  bit inputs_ignored = 1'b0;
  bit probe_pending = 1'b0;
  bit outputs_forbidden = 1'b0;
  longint last_accepted_cycle = -100;
  longint input_cycles [$];
  longint accepted_cycle [INGREDIENT_DEPTH];
  int accepted_count = 0;
  int dropped_count = 0;
  int total_accepted = 0;
  int output_count = 0;
  int max_latency = 0;
  int latency_failures = 0;
  int stray_outputs = 0;
  observed_t observed [$];
  event output_seen;
  event stream_progress;

  always @(posedge clk_smp)
    smp_cycle <= smp_cycle + 1;

  // Monitor and driver on the falling clk_smp edge
  // A value seen here was launched by the rising edge of cycle smp_cycle, and a sample driven
  // here is taken by the next rising edge, so a path of N registers measures N cycles.
  always @(negedge clk_smp) begin
    observe_output();
    drive_input();
  end

  // Outputs are judged only once a reset has reached them, because a netlist starts from
  // arbitrary flop values.
  bit monitor_on = 1'b0;

  function automatic void observe_output();
    longint in_cycle;
    int latency;
    if (!monitor_on || rx_out_tvalid !== 1'b1)
      return;
    if (outputs_forbidden || input_cycles.size() == 0) begin
      stray_outputs++;
      if (stray_outputs <= REPORT_LIMIT)
        fail($sformatf("rx_out_tvalid high in cycle %0d %s", smp_cycle, outputs_forbidden ?
                       "while the sample path is in reset" : "with no rx_in sample outstanding"));
      return;
    end
    in_cycle = input_cycles.pop_front();
    latency = int'(smp_cycle - in_cycle);
    if (latency > max_latency)
      max_latency = latency;
    if (latency > LATENCY_LIMIT) begin
      latency_failures++;
      if (latency_failures <= REPORT_LIMIT)
        fail($sformatf("rx_out sample %0d left %0d cycles after its rx_in sample (limit %0d)",
                       output_count, latency, LATENCY_LIMIT));
    end
    observed.push_back('{index: 32'(output_count), data: rx_out_tdata, cycle: 64'(smp_cycle),
                         in_cycle: 64'(in_cycle)});
    output_count++;
    -> output_seen;
  endfunction

  // Record a sample that the sample path must take
  // A sample less than four cycles after the previous accepted one is dropped by the design.
  function automatic void record_input();
    if (smp_cycle - last_accepted_cycle < 4) begin
      dropped_count++;
    end else begin
      if (accepted_count < INGREDIENT_DEPTH)
        accepted_cycle[accepted_count] = smp_cycle;
      accepted_count++;
      total_accepted++;
      input_cycles.push_back(smp_cycle);
      last_accepted_cycle = smp_cycle;
    end
  endfunction

  function automatic void drive_input();
    logic [66:0] line;
    if (probe_pending) begin
      rx_in_tvalid = 1'b1;
      rx_in_tdata = 32'h1234_5678;
      tx_ref_tvalid = 1'b1;
      tx_ref_tdata = 32'h0765_4321;
      probe_pending = 1'b0;
    end else if (stim_active) begin
      line = stim[stim_position];
      rx_in_tvalid = line[65];
      tx_ref_tvalid = line[64];
      rx_in_tdata = line[63:32];
      tx_ref_tdata = line[31:0];
      if (line[65] && !inputs_ignored)
        record_input();
      stim_position++;
      if (stim_position >= stim_end)
        stim_active = 1'b0;
      if (line[65] || !stim_active)
        -> stream_progress;
    end else begin
      rx_in_tvalid = 1'b0;
      tx_ref_tvalid = 1'b0;
      rx_in_tdata = '0;
      tx_ref_tdata = '0;
    end
  endfunction

  // Coefficient sets and output checking
  logic [260:0] known_set [$];
  int active_set = 0;
  bit value_checks = 1'b0;
  bit sets_from_readback = 1'b0;
  bit compare_readback = 1'b1;
  int set_change_from = 0;
  int set_use_index [$];
  longint set_use_cycle [$];
  int checked_count = 0;
  int set_events = 0;
  int check_limit = 1 << 30;

  // Start a fresh case: the sample path holds the cleared set and counts from zero
  task automatic start_checking(input bit from_model);
    drain_checks();
    known_set.delete();
    known_set.push_back(ZERO_SET);
    if (from_model)
      for (int i = 0; i < set_count; i++)
        known_set.push_back(model_set[i][260:0]);
    active_set = 0;
    sets_from_readback = !from_model;
    set_change_from = 0;
    set_use_index.delete();
    set_use_cycle.delete();
    check_limit = 1 << 30;
    input_cycles.delete();
    accepted_count = 0;
    dropped_count = 0;
    output_count = 0;
    checked_count = 0;
    tap_side = 0;
    tap_switches_pending = 0;
    tap_switches_seen = 0;
    value_checks = 1'b1;
  endtask

  // Follow the sets read back from the design from the active one on
  function automatic void follow_readback();
    while (known_set.size() > active_set + 1)
      void'(known_set.pop_back());
    sets_from_readback = 1'b1;
  endfunction

  task automatic set_in_use(input observed_t item, input int set);
    logic [260:0] readback;
    active_set = set;
    set_events++;
    set_use_index.push_back(int'(item.index));
    set_use_cycle.push_back(longint'(item.in_cycle));
    note($sformatf("set %0d in use from output %0d (rx_in cycle %0d)", set, item.index,
                   item.in_cycle));
    if (int'(item.index) < set_change_from)
      fail($sformatf("set %0d came into use at output %0d, before output %0d", set, item.index,
                     set_change_from));
    if (!compare_readback || sets_from_readback)
      return;
    read_active_set(readback);
    if (readback != known_set[active_set] &&
        !(active_set + 1 < known_set.size() && readback == known_set[active_set + 1]))
      fail($sformatf("read-back set differs from set %0d of the model: %h against %h", active_set,
                     readback, known_set[active_set]));
  endtask

  task automatic check_output(input observed_t item);
    logic [31:0] expected;
    logic [31:0] expected_next;
    logic [260:0] readback;
    logic [223:0] line;
    logic [223:0] other;
    bit has_next;
    if (int'(item.index) >= check_limit)
      return;
    checked_count++;
    if (int'(item.index) >= ingredient_count) begin
      sample_failures++;
      if (sample_failures <= REPORT_LIMIT)
        fail($sformatf("output %0d is beyond the %0d samples of case %s", item.index,
                       ingredient_count, case_name));
      return;
    end
    line = tap_side == 0 ? ingredient[item.index][223:0] : ingredient_alt[item.index][223:0];
    expected = cancel(line, known_set[active_set]);
    if (item.data == expected)
      return;

    // A tap switch that was applied moves the outputs to the other taps' ingredients once, and
    // an output computed with taps of both kinds matches neither
    if (tap_switches_pending > 0) begin
      other = tap_side == 0 ? ingredient_alt[item.index][223:0] : ingredient[item.index][223:0];
      if (item.data == cancel(other, known_set[active_set])) begin
        tap_side = 1 - tap_side;
        tap_switches_pending--;
        tap_switches_seen++;
        note($sformatf("filter taps of case %s in use from output %0d (rx_in cycle %0d)",
                       tap_side == 0 ? case_name : alt_case_name, item.index, item.in_cycle));
        return;
      end
      sample_failures++;
      if (sample_failures <= REPORT_LIMIT)
        fail($sformatf("output %0d is %s during a filter tap switch: the taps in use give %s, the new taps %s",
                       item.index, iq(item.data), iq(expected),
                       iq(cancel(other, known_set[active_set]))));
      return;
    end
    has_next = active_set + 1 < known_set.size();
    expected_next = has_next ? cancel(line, known_set[active_set + 1]) : expected;
    if (has_next && item.data == expected_next) begin
      set_in_use(item, active_set + 1);
      return;
    end

    // Neither the current nor the next set explains the sample
    if (sample_failures >= REPORT_LIMIT) begin
      sample_failures++;
      return;
    end
    if (!sets_from_readback) begin
      fail($sformatf("output %0d is %s, set %0d gives %s and set %0d gives %s", item.index,
                     iq(item.data), active_set, iq(expected), active_set + 1, iq(expected_next)));
      note("following the sets read back from the design from here on");
      follow_readback();
    end
    read_active_set(readback);
    if (readback != known_set[active_set]) begin
      while (known_set.size() > active_set + 1)
        void'(known_set.pop_back());
      known_set.push_back(readback);
      if (item.data == cancel(line, readback)) begin
        set_in_use(item, active_set + 1);
        return;
      end
    end
    sample_failures++;
    if (sample_failures <= REPORT_LIMIT)
      fail($sformatf("output %0d is %s where the active set gives %s (r %s, B %s)", item.index,
                     iq(item.data), iq(cancel(line, known_set[active_set])), iq(line[223:192]),
                     iq(line[191:160])));
  endtask

  initial begin : output_checker
    observed_t item;
    forever begin
      @(output_seen);
      while (observed.size() > 0) begin
        item = observed[0];
        if (value_checks)
          check_output(item);
        void'(observed.pop_front());
      end
    end
  end

  // Timing helpers
  task automatic smp_cycles(input int count);
    repeat (count) @(negedge clk_smp);
  endtask

  task automatic est_cycles(input int count);
    repeat (count) @(negedge clk_est);
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(negedge pclk);
  endtask

  // Wait until the checker has taken every output seen so far
  task automatic drain_checks();
    smp_cycles(2);
    while (observed.size() > 0)
      @(negedge clk_smp);
  endtask

  // Stimulus control
  task automatic start_stimulus(input int first_line, input int last_line);
    @(negedge clk_smp);
    #0.01;
    stim_position = first_line;
    stim_end = last_line;
    stim_active = 1'b1;
  endtask

  // Stop the stream before the end of its case
  // The jammer filter centres its output five slots back, so the last five samples sent also
  // depend on samples that now never come, and are not compared with the model.
  task automatic stop_stimulus();
    @(negedge clk_smp);
    #0.01;
    if (stim_active)
      check_limit = accepted_count - 5;
    stim_active = 1'b0;
  endtask

  task automatic play_until_sample(input int samples);
    while (stim_active && accepted_count < samples)
      @(stream_progress);
  endtask

  task automatic play_to_end();
    while (stim_active)
      @(stream_progress);
  endtask

  // Wait for a set to come into use, for at most a number of further input samples
  task automatic wait_for_set(input int set, input int limit_samples);
    int last;
    last = accepted_count + limit_samples;
    while (active_set < set && stim_active && accepted_count < last)
      @(stream_progress);
    drain_checks();
    if (active_set < set)
      fail($sformatf("set %0d never came into use within %0d samples", set, limit_samples));
  endtask

  // Power-on reset of every domain
  task automatic power_on();
    stim_active = 1'b0;
    value_checks = 1'b0;
    inputs_ignored = 1'b1;
    rst_smp_n = 1'b0;
    rst_est_n = 1'b0;
    presetn = 1'b0;
    est_period = EST_PERIOD;
    #5.0;
    outputs_forbidden = 1'b1;
    monitor_on = 1'b1;
    #35.3;
    presetn = 1'b1;
    #6.1;
    rst_est_n = 1'b1;
    #3.7;
    rst_smp_n = 1'b1;
    smp_cycles(4);
    outputs_forbidden = 1'b0;
    inputs_ignored = 1'b0;
    input_cycles.delete();
    wait_status_clear(32'hF, "power-on");
    check_id();
  endtask

  task automatic check_id();
    logic [31:0] id;
    apb_read(REG_ID, id);
    if (id[31:8] != 24'h544C01 || id[7:0] < 6 || id[7:0] > 10)
      fail($sformatf("ID reads 0x%08h", id));
  endtask

  // Fast-domain resets
  // rst_smp_n takes effect on the next rising clk_smp edge, so outputs seen before that edge
  // still belong to samples taken before the reset.
  task automatic assert_fast_reset(input int domain);
    if (domain == SMP) begin
      rst_smp_n = 1'b0;
      inputs_ignored = 1'b1;
      fork
        begin
          @(posedge clk_smp);
          #0.01;
          outputs_forbidden = 1'b1;
          input_cycles.delete();
        end
      join_none
    end else begin
      rst_est_n = 1'b0;
    end
  endtask

  // Release a fast-domain reset just after a rising edge of its clock
  // For the sample path a probe sample is driven on the falling edge that follows, so the first
  // rising edge after the release takes it, and the design must ignore it.
  task automatic release_fast_reset(input int domain, input bit probe);
    if (domain == SMP) begin
      @(posedge clk_smp);
      #0.2;
      rst_smp_n = 1'b1;
      probe_pending = probe;
      fork
        begin
          smp_cycles(3);
          input_cycles.delete();
          outputs_forbidden = 1'b0;
          inputs_ignored = 1'b0;
        end
      join_none
    end else begin
      @(posedge clk_est);
      #0.2;
      rst_est_n = 1'b1;
      if (sets_from_readback)
        set_change_from = accepted_count + SUBBLOCK_SAMPLES - 12;
    end
  endtask

  // Pulse a fast-domain reset for less than one cycle of its clock
  // The port falls 0.2 ns after a rising edge and rises before the next one, so the domain
  // leaves reset before the other side of the FIFO has caught its status. STATUS must still
  // show the reset until the post-reset fetch ends.
  localparam real PULSE_WIDTH = 0.4;
  localparam int PULSE_POLLS = 6;

  task automatic pulse_fast_reset(input int domain);
    logic [31:0] status;
    logic [31:0] mask;
    bit seen = 1'b0;
    if (domain == SMP) begin
      @(posedge clk_smp);
      #0.2;
      assert_fast_reset(SMP);
      #PULSE_WIDTH;
      rst_smp_n = 1'b1;
      fork
        begin
          smp_cycles(4);
          input_cycles.delete();
          outputs_forbidden = 1'b0;
          inputs_ignored = 1'b0;
        end
      join_none
      mask = STATUS_SMP_RESET | STATUS_SMP_BUSY;
    end else begin
      @(posedge clk_est);
      #0.2;
      rst_est_n = 1'b0;
      #PULSE_WIDTH;
      rst_est_n = 1'b1;
      if (sets_from_readback)
        set_change_from = accepted_count + SUBBLOCK_SAMPLES - 12;
      mask = STATUS_EST_RESET | STATUS_EST_BUSY;
    end
    note($sformatf("%s reset pulse of %0.1f ns", domain_name(domain), PULSE_WIDTH));

    for (int i = 0; i < PULSE_POLLS && !seen; i++) begin
      apb_read(REG_STATUS, status);
      seen = (status & mask) != 0;
    end
    if (!seen)
      fail($sformatf("STATUS never showed the %s reset pulse", domain_name(domain)));
    wait_status_clear(mask, "after a reset pulse");
  endtask

  function automatic logic [11:0] control_register(input int domain);
    return domain == SMP ? REG_SMP_CONTROL : REG_EST_CONTROL;
  endfunction

  function automatic logic [31:0] control_value(input int domain);
    return domain == SMP ? smp_control_word() : est_control_word(cfg_floor_shift);
  endfunction

  // Rewrite the domain's control register in the first pclk cycle after its reset ends
  task automatic first_cycle_write(input int domain);
    logic [31:0] unused;
    bit error;
    int waits;
    apb_access(1'b1, 1'b1, control_register(domain), control_value(domain), unused, error, waits);
    if (error)
      fail($sformatf("%s shadow write in the first pclk cycle after reset gave PSLVERR",
                     domain == SMP ? "sample path" : "estimator"));
    else
      note($sformatf("%s shadow write in the first pclk cycle after reset: OKAY, %0d wait states",
                     domain == SMP ? "sample path" : "estimator", waits));
    expect_register(control_register(domain), control_value(domain), "first-cycle write");
  endtask

  function automatic string domain_name(input int domain);
    return domain == SMP ? "sample path" : "estimator";
  endfunction

  function automatic string command_name(input logic [31:0] bits);
    case (bits)
      APPLY_SMP: return "APPLY_SMP";
      APPLY_EST: return "APPLY_EST";
      SNAPSHOT_SMP: return "SNAPSHOT_SMP";
      SNAPSHOT_EST: return "SNAPSHOT_EST";
      default: return $sformatf("COMMAND 0x%0h", bits);
    endcase
  endfunction

  // Compare the read-back registers of one domain
  function automatic bit same_view(input int domain, input snapshot_t a, input snapshot_t b);
    if (domain == SMP)
      return a.set == b.set && a.rx_samples == b.rx_samples && a.rx_drops == b.rx_drops &&
             a.fifo_overflows == b.fifo_overflows && a.fll_corr == b.fll_corr &&
             a.coef_sets == b.coef_sets;
    return a.subblocks == b.subblocks && a.solves_ok == b.solves_ok &&
           a.solves_failed == b.solves_failed && a.solve_cycles == b.solve_cycles &&
           a.fifo_peak == b.fifo_peak;
  endfunction

  function automatic bit counters_kept(input int domain, input snapshot_t prior, input snapshot_t later);
    if (domain == SMP)
      return later.rx_samples >= prior.rx_samples && later.coef_sets >= prior.coef_sets;
    return later.subblocks >= prior.subblocks && later.solves_ok >= prior.solves_ok;
  endfunction

  task automatic read_view(input int domain, inout snapshot_t view);
    if (domain == SMP)
      read_smp_view(view);
    else
      read_est_view(view);
  endtask

  // Race a fast-domain reset against a command to that domain
  // Mode 0 asserts the reset 30 ns before the command starts, mode 1 one nanosecond after the
  // command's setup edge, before the domain can acknowledge; both must give PSLVERR. Mode 2
  // asserts it delta before the completing edge expected from the typical wait states, where
  // the outcome may be either, as long as it is consistent.
  int race_count = 0;
  int race_covered = 0;

  task automatic reset_race_body(input int domain, input logic [31:0] bits, input int mode,
                                 input real delta, input int typical_waits, input bit probe);
    snapshot_t prior;
    snapshot_t later;
    logic [31:0] unused;
    bit error;
    int waits;
    realtime assert_time;
    real lead;
    string outcome;
    read_view(domain, prior);
    race_count++;
    if (mode == 0) begin
      assert_fast_reset(domain);
      assert_time = $realtime;
      #30;
    end
    race_go = 1'b0;
    race_armed = mode != 0;
    fork
      begin
        apb_access(1'b0, 1'b1, REG_COMMAND, bits, unused, error, waits);
      end
      begin
        if (mode != 0) begin
          wait (race_go);
          @(negedge pclk);
          if (mode == 1)
            #(PCLK_PERIOD / 2.0 + 1.0);
          else
            #(PCLK_PERIOD * 1.5 + PCLK_PERIOD * typical_waits - delta);
          assert_time = $realtime;
          assert_fast_reset(domain);
        end
      end
    join
    lead = apb_complete_time - assert_time;
    outcome = response_name(error);
    note($sformatf("race %0d: %s reset %0.1f ns before %s completed (%0d wait states): %s",
                   race_count, domain_name(domain), lead, command_name(bits), waits, outcome));
    if (mode != 2 && !error)
      fail($sformatf("%s completed OKAY although the %s reset was asserted %s", command_name(bits),
                     domain_name(domain), mode == 0 ? "before it started" : "before any acknowledge"));
    if (mode == 2 && lead >= 0.0 && lead <= 12.5)
      race_covered++;

    // Hold the reset long enough for every flag to see it
    #25;
    if (domain == SMP && stim_active)
      stop_stimulus();
    release_fast_reset(domain, probe);
    first_cycle_write(domain);
    wait_status_clear(domain == SMP ? (STATUS_SMP_RESET | STATUS_SMP_BUSY) :
                      (STATUS_EST_RESET | STATUS_EST_BUSY), "after a reset race");

    // Check the read-back registers against the outcome
    if (bits == SNAPSHOT_SMP || bits == SNAPSHOT_EST) begin
      later = prior;
      read_view(domain, later);
      if (error && !same_view(domain, prior, later))
        fail($sformatf("%s gave PSLVERR but changed the read-back registers", command_name(bits)));
      if (!error && !counters_kept(domain, prior, later))
        fail($sformatf("%s completed OKAY across a reset but holds values from after it",
                       command_name(bits)));
    end
  endtask

  // Race server
  int race_requests = 0;
  int race_done = 0;
  int race_domain;
  logic [31:0] race_bits;
  int race_mode;
  real race_delta;
  int race_waits;
  bit race_probe;
  event race_kick;
  event race_finished;

  initial begin : race_server
    forever begin
      while (race_requests <= race_done)
        @(race_kick);
      reset_race_body(race_domain, race_bits, race_mode, race_delta, race_waits, race_probe);
      race_done++;
      -> race_finished;
    end
  end

  task automatic reset_race(input int domain, input logic [31:0] bits, input int mode,
                            input real delta, input int typical_waits, input bit probe);
    race_domain = domain;
    race_bits = bits;
    race_mode = mode;
    race_delta = delta;
    race_waits = typical_waits;
    race_probe = probe;
    race_requests++;
    -> race_kick;
    while (race_done < race_requests)
      @(race_finished);
  endtask

  // Typical wait states of a command
  task automatic command_waits(input logic [31:0] bits, output int typical);
    logic [31:0] unused;
    bit error;
    int waits;
    typical = 1000;
    for (int i = 0; i < 3; i++) begin
      apb_access(1'b0, 1'b1, REG_COMMAND, bits, unused, error, waits);
      if (error)
        fail($sformatf("%s gave PSLVERR with no reset", command_name(bits)));
      if (waits < typical)
        typical = waits;
    end
    note($sformatf("%s takes %0d wait states at least", command_name(bits), typical));
  endtask

  // Resets raced against the domain's snapshot and apply commands
  task automatic race_sweep(input int domain);
    logic [31:0] snapshot_bit;
    logic [31:0] apply_bit;
    int snapshot_waits;
    int apply_waits;
    real delta [5] = '{0.5, 3.0, 6.0, 9.0, 12.0};
    snapshot_bit = domain == SMP ? SNAPSHOT_SMP : SNAPSHOT_EST;
    apply_bit = domain == SMP ? APPLY_SMP : APPLY_EST;
    command_waits(snapshot_bit, snapshot_waits);
    command_waits(apply_bit, apply_waits);
    race_covered = 0;
    for (int i = 0; i < 9; i++) begin
      bit snapshot = i % 2 == 0;
      command(snapshot_bit);
      reset_race(domain, snapshot ? snapshot_bit : apply_bit, i < 2 ? 0 : i < 4 ? 1 : 2,
                 i < 4 ? 0.0 : delta[i - 4], snapshot ? snapshot_waits : apply_waits, 1'b0);
    end
    if (race_covered < 3)
      fail($sformatf("only %0d of the %s reset races fell 0 to 12 ns before the completing edge",
                     race_covered, domain_name(domain)));
  endtask

  // Case start and end
  snapshot_t counter_base;

  task automatic begin_case_body(input string name, input logic [31:0] irq_enable, output bit loaded);
    load_case(name, loaded);
    if (!loaded)
      return;
    power_on();
    configure_case();
    apb_write(REG_IRQ_ENABLE, irq_enable);
    counter_base = '{default: '0};
    start_checking(1'b1);
  endtask

  // Take the estimator counters as the base of a case replayed without an estimator reset
  task automatic mark_estimator_counters();
    snapshot_all(counter_base);
  endtask

  function automatic int model_solves_ok(input int closes);
    int count = 0;
    for (int i = 0; i < closes && i < solve_count; i++)
      count += int'(model_solve[i][0]);
    return count;
  endfunction

  // Compare counters and the final set with the model
  // With whole set, the stimulus was played to its end and every output must have appeared.
  // Every case ends at least 64 samples after its last close, so the last set is due within
  // the solve bound of 2,000 clk_est cycles from the end of the stream.
  localparam int SOLVE_BOUND_CYCLES = 2000;

  task automatic finish_case_body(input bit whole);
    snapshot_t view;
    int closes;
    #((whole ? SOLVE_BOUND_CYCLES : 200) * EST_PERIOD);
    drain_checks();
    if (input_cycles.size() != 0)
      fail($sformatf("%0d rx_in samples of case %s never left rx_out", input_cycles.size(),
                     case_name));
    if (whole && output_count != ingredient_count)
      fail($sformatf("case %s: %0d outputs against %0d samples in the model", case_name,
                     output_count, ingredient_count));
    snapshot_all(view);
    view.subblocks -= counter_base.subblocks;
    view.solves_ok -= counter_base.solves_ok;
    view.solves_failed -= counter_base.solves_failed;
    closes = whole ? solve_count : accepted_count / SUBBLOCK_SAMPLES;
    note($sformatf("case %s: %0d outputs checked, set %0d in use, %0d closes, overflows %0d, FIFO peak %0d",
                   case_name, checked_count, active_set, view.subblocks, view.fifo_overflows,
                   view.fifo_peak));
    if (view.rx_samples != 32'(accepted_count))
      fail($sformatf("SMP_RX_SAMPLES reads %0d against %0d samples sent", view.rx_samples,
                     accepted_count));
    if (view.rx_drops[15:0] != 16'(dropped_count))
      fail($sformatf("SMP_RX_DROPS reads %0d against %0d", view.rx_drops, dropped_count));
    if (view.subblocks != 32'(closes))
      fail($sformatf("EST_SUBBLOCKS reads %0d against %0d closes", view.subblocks, closes));
    if (whole && fll_correction(view) != model_correction(ingredient_count - 1))
      fail($sformatf("SMP_FLL_CORR reads %0d at the end of case %s, the model ends at %0d",
                     fll_correction(view), case_name, model_correction(ingredient_count - 1)));
    if (view.solves_ok[15:0] != 16'(model_solves_ok(closes)) ||
        view.solves_failed[15:0] != 16'(closes - model_solves_ok(closes)))
      fail($sformatf("solve counters read %0d ok and %0d failed against %0d and %0d",
                     view.solves_ok, view.solves_failed, model_solves_ok(closes),
                     closes - model_solves_ok(closes)));
    if (sets_from_readback)
      return;
    if (active_set + 1 < known_set.size() && view.set == known_set[active_set + 1]) begin
      active_set++;
      note($sformatf("set %0d came into use after the last output", active_set));
    end
    if (view.coef_sets[15:0] != 16'(active_set))
      fail($sformatf("SMP_COEF_SETS reads %0d with %0d sets seen in use", view.coef_sets,
                     active_set));
    if (view.set != known_set[active_set])
      fail($sformatf("read-back set differs from set %0d: %h against %h", active_set, view.set,
                     known_set[active_set]));
    if (whole && active_set != known_set.size() - 1)
      fail($sformatf("%0d of the %0d sets of the model came into use", active_set,
                     known_set.size() - 1));
  endtask

  // Case servers
  int case_requests = 0;
  int case_done = 0;
  bit case_finish;
  string case_request_name;
  logic [31:0] case_irq_enable;
  bit case_loaded;
  bit case_whole;
  event case_kick;
  event case_finished;

  initial begin : case_server
    forever begin
      while (case_requests <= case_done)
        @(case_kick);
      if (case_finish)
        finish_case_body(case_whole);
      else
        begin_case_body(case_request_name, case_irq_enable, case_loaded);
      case_done++;
      -> case_finished;
    end
  end

  task automatic begin_case(input string name, input logic [31:0] irq_enable, output bit loaded);
    case_finish = 1'b0;
    case_request_name = name;
    case_irq_enable = irq_enable;
    case_requests++;
    -> case_kick;
    while (case_done < case_requests)
      @(case_finished);
    loaded = case_loaded;
  endtask

  task automatic finish_case(input bit whole);
    case_finish = 1'b1;
    case_whole = whole;
    case_requests++;
    -> case_kick;
    while (case_done < case_requests)
      @(case_finished);
  endtask

  // Play a case until its last set is in use, then stop the stream
  task automatic play_to_last_set(input int margin);
    while (stim_active && active_set < known_set.size() - 1)
      @(stream_progress);
    play_until_sample(accepted_count + margin);
    stop_stimulus();
  endtask

  // Figures
  int solve_est_max = -1;
  int solve_bound_max = -1;

  // Solve time as seen at the ports
  // It counts from the rx_in cycle of the sample that completes a sub-block (its 512th valid
  // sample) to the rx_in cycle of the first sample cancelled with the new set, which is that
  // sample's rx_out cycle less its own latency. The estimator closes the sub-block after the
  // first cycle plus the feed path, and the canceller takes the set before the second plus the
  // path to its coefficient stage. Both paths contain the jammer filter's five-slot delay, so
  // the figure errs by their difference only. Counting up to the rx_out cycle instead bounds it
  // from above, and that bound is printed beside it.
  function automatic void solve_figures();
    int set = 0;
    int close_sample;
    longint in_cycle;
    real interval;
    real bound;
    for (int s = 0; s < solve_count; s++) begin
      if (!model_solve[s][0])
        continue;
      set++;
      if (set > set_use_cycle.size())
        break;
      close_sample = SUBBLOCK_SAMPLES * (s + 1) - 1;
      in_cycle = set_use_cycle[set - 1];
      interval = real'(in_cycle - accepted_cycle[close_sample]) * smp_period / est_period;
      bound = real'(in_cycle + max_latency - accepted_cycle[close_sample]) * smp_period / est_period;
      note($sformatf("set %0d: sub-block %0d closed at rx_in cycle %0d, set in use from rx_in cycle %0d: %0.0f clk_est cycles, at most %0.0f",
                     set, s, accepted_cycle[close_sample], in_cycle, interval, bound));
      if (int'($ceil(interval)) > solve_est_max)
        solve_est_max = int'($ceil(interval));
      if (int'($ceil(bound)) > solve_bound_max)
        solve_bound_max = int'($ceil(bound));
    end
  endfunction

  function automatic real input_spacing();
    if (accepted_count < 2)
      return 0.0;
    return real'(accepted_cycle[accepted_count - 1] - accepted_cycle[0]) / real'(accepted_count - 1);
  endfunction

  function automatic void latency_figure();
    $display("FIGURE latency_smp_cycles %0d", max_latency);
  endfunction

  // Interrupt checks
  task automatic expect_irq(input logic [31:0] bits, input string what);
    logic [31:0] status;
    pclk_cycles(14);
    apb_read(REG_IRQ_STATUS, status);
    if ((status & bits) != bits)
      fail($sformatf("%s: IRQ_STATUS reads 0x%0h, bit 0x%0h missing", what, status, bits));
    pclk_cycles(2);
    if (irq !== 1'b1)
      fail($sformatf("%s: irq is low with IRQ_STATUS 0x%0h enabled", what, status));
  endtask

  task automatic clear_irq(input logic [31:0] bits, input string what);
    logic [31:0] status;
    apb_write(REG_IRQ_STATUS, bits);
    pclk_cycles(2);
    apb_read(REG_IRQ_STATUS, status);
    if ((status & bits) != 0)
      fail($sformatf("%s: IRQ_STATUS still 0x%0h after writing one to clear it", what, status));
    if (irq !== 1'b0)
      fail($sformatf("%s: irq stays high after IRQ_STATUS was cleared", what));
  endtask

  // Runs
  localparam int COUNT_CLOSES = 16;

  task automatic run_workload();
    bit loaded;
    snapshot_t view;
    begin_case("workload", IRQ_COEF_SET, loaded);
    if (!loaded)
      return;
    note("workload: one sample every four clk_smp cycles");
    start_stimulus(0, stim_used);
    wait_for_set(1, 2000);
    expect_irq(IRQ_COEF_SET, "first set");
    clear_irq(IRQ_COEF_SET, "first set");
    play_to_end();
    finish_case(1'b1);
    solve_figures();
    snapshot_all(view);
    $display("FIGURE smp_cycles_per_sample %0.3f", input_spacing());
    latency_figure();
    if (solve_est_max >= 0)
      $display("FIGURE solve_est_cycles %0d", solve_est_max);
    else
      fail("no set came into use, so the solve time was not measured");
    $display("FIGURE fifo_overflows %0d", view.fifo_overflows[15:0]);
    note($sformatf("solve time at most %0d clk_est cycles; EST_SOLVE_CYCLES_MAX reads %0d",
                   solve_bound_max, view.solve_cycles));
    if (input_spacing() > 4.0)
      fail($sformatf("input spacing %0.3f cycles, above four", input_spacing()));
    if (view.fifo_overflows != 0)
      fail($sformatf("SMP_FIFO_OVERFLOWS reads %0d in the sustained run", view.fifo_overflows));
    if (view.solve_cycles[15:0] > 16'(solve_bound_max))
      fail($sformatf("EST_SOLVE_CYCLES_MAX reads %0d, above the %0d seen at the ports",
                     view.solve_cycles, solve_bound_max));

    // Replay the stream until 16 sub-blocks have closed
    // The sample path keeps its state from the first pass, so its outputs no longer follow the
    // model and only the counters are checked.
    note($sformatf("replay of the stream to %0d sub-block closes", COUNT_CLOSES));
    value_checks = 1'b0;
    start_stimulus(0, stim_used);
    play_until_sample(COUNT_CLOSES * SUBBLOCK_SAMPLES + 64);
    stop_stimulus();
    est_cycles(200);
    drain_checks();
    snapshot_all(view);
    note($sformatf("%0d samples, EST_SUBBLOCKS %0d", accepted_count, view.subblocks));
    if (view.subblocks != 32'(accepted_count / SUBBLOCK_SAMPLES))
      fail($sformatf("EST_SUBBLOCKS reads %0d against %0d closes", view.subblocks,
                     accepted_count / SUBBLOCK_SAMPLES));
    if (view.rx_samples != 32'(accepted_count))
      fail($sformatf("SMP_RX_SAMPLES reads %0d against %0d", view.rx_samples, accepted_count));
    if (input_cycles.size() != 0)
      fail($sformatf("%0d rx_in samples of the replay never left rx_out", input_cycles.size()));
  endtask

  // The sample path's counters, FLL and active set read zero after its reset
  task automatic expect_smp_cleared();
    snapshot_t view;
    snapshot_smp(view);
    if (view.rx_samples != 0 || view.coef_sets != 0 || view.set != ZERO_SET || view.fll_corr != 0)
      fail($sformatf("sample path state after its reset: %0d samples, %0d sets, FLL %0d, set %h",
                     view.rx_samples, view.coef_sets, fll_correction(view), view.set));
  endtask

  // Sample path reset in mid-traffic, raced against a command, with a replay from reset after it
  task automatic smp_reset_in_traffic(input logic [31:0] bits);
    smp_cycles(7);
    #0.37;
    reset_race(SMP, bits, 1, 0.0, 0, 1'b1);
    stop_stimulus();
    expect_smp_cleared();
  endtask

  task automatic run_reset_smp();
    bit loaded;
    begin_case("workload", 32'd0, loaded);
    if (!loaded)
      return;
    start_stimulus(0, stim_used);
    wait_for_set(1, 2000);
    play_until_sample(accepted_count + 150);
    note("sample path reset in mid-traffic after one coefficient transfer");
    smp_reset_in_traffic(SNAPSHOT_SMP);

    note("replay from reset");
    mark_estimator_counters();
    start_checking(1'b1);
    start_stimulus(0, stim_used);
    wait_for_set(1, 2000);
    play_until_sample(accepted_count + 150);
    note("sample path reset in mid-traffic after two coefficient transfers");
    smp_reset_in_traffic(APPLY_SMP);

    note("resets raced against commands");
    race_sweep(SMP);

    note("replay from reset");
    mark_estimator_counters();
    start_checking(1'b1);
    start_stimulus(0, stim_used);
    wait_for_set(1, 2000);
    play_until_sample(accepted_count + 64);

    // The stream stops just before the pulse, so samples are still in the pipeline and the FIFO
    stop_stimulus();
    note("sample path reset pulse with samples in flight");
    pulse_fast_reset(SMP);
    expect_smp_cleared();

    note("replay from reset");
    mark_estimator_counters();
    start_checking(1'b1);
    start_stimulus(0, stim_used);
    wait_for_set(1, 2000);
    play_until_sample(accepted_count + 64);
    stop_stimulus();
    finish_case(1'b0);
    latency_figure();
  endtask

  task automatic run_reset_est();
    bit loaded;
    snapshot_t prior;
    snapshot_t view;
    int sets_before;
    begin_case("workload", 32'd0, loaded);
    if (!loaded)
      return;
    start_stimulus(0, stim_used);
    wait_for_set(1, 2000);
    play_until_sample(accepted_count + 64);
    snapshot_all(prior);

    // First reset after one transfer
    note("estimator reset in mid-traffic after one coefficient transfer");
    follow_readback();
    reset_race(EST, SNAPSHOT_EST, 1, 0.0, 0, 1'b0);
    snapshot_all(view);
    if (view.fifo_overflows != prior.fifo_overflows)
      fail($sformatf("SMP_FIFO_OVERFLOWS moved from %0d to %0d across the estimator reset",
                     prior.fifo_overflows, view.fifo_overflows));
    if (view.subblocks != 0 || view.solves_ok != 0)
      fail($sformatf("estimator counters after its reset: %0d closes, %0d solves", view.subblocks,
                     view.solves_ok));
    if (view.set != known_set[active_set])
      fail("the active set changed across the estimator reset");
    sets_before = active_set;
    wait_for_set(sets_before + 1, 1500);
    note("first set after the estimator reset is in use");
    play_until_sample(accepted_count + 64);

    // Second reset after two transfers, then the races with the stream running
    note("estimator reset in mid-traffic after two coefficient transfers");
    reset_race(EST, APPLY_EST, 1, 0.0, 0, 1'b0);
    note("resets raced against commands");
    race_sweep(EST);
    sets_before = active_set;
    wait_for_set(sets_before + 1, 1500);

    // Pulse in mid-traffic, then the next set must come from the restarted estimator
    note("estimator reset pulse in mid-traffic");
    pulse_fast_reset(EST);
    snapshot_all(view);
    if (view.subblocks != 0 || view.fifo_overflows != prior.fifo_overflows)
      fail($sformatf("after the estimator reset pulse: %0d closes, overflows %0d then %0d",
                     view.subblocks, prior.fifo_overflows, view.fifo_overflows));
    if (view.set != known_set[active_set])
      fail("the active set changed across the estimator reset pulse");
    sets_before = active_set;
    wait_for_set(sets_before + 1, 1500);
    play_until_sample(accepted_count + 32);
    stop_stimulus();
    drain_checks();
    snapshot_all(view);
    if (view.fifo_overflows != prior.fifo_overflows)
      fail($sformatf("SMP_FIFO_OVERFLOWS moved from %0d to %0d across the estimator resets",
                     prior.fifo_overflows, view.fifo_overflows));
    if (view.rx_samples != 32'(accepted_count))
      fail($sformatf("SMP_RX_SAMPLES reads %0d against %0d", view.rx_samples, accepted_count));
    if (input_cycles.size() != 0)
      fail($sformatf("%0d rx_in samples never left rx_out", input_cycles.size()));
    note($sformatf("%0d outputs checked across %0d estimator resets", checked_count, race_count));
    reset_transfer_sweep();
    latency_figure();
  endtask

  // Segments of a case, split where its stream pauses for more than a few slots
  localparam int SEGMENT_LIMIT = 32;
  localparam int PAUSE_LINES = 32;
  int segment_first [SEGMENT_LIMIT + 1];
  int segment_count = 0;

  function automatic void find_segments();
    int idle = PAUSE_LINES;
    int samples = 0;
    segment_count = 0;
    for (int i = 0; i < stim_count; i++) begin
      if (stim[i][65]) begin
        if (idle >= PAUSE_LINES && segment_count < SEGMENT_LIMIT) begin
          segment_first[segment_count] = samples;
          segment_count++;
        end
        idle = 0;
        samples++;
      end else begin
        idle++;
      end
    end
    segment_first[segment_count] = samples;
  endfunction

  // Estimator resets around coefficient transfers
  // Each segment of case restart holds one sub-block and a tail that covers the transfer of its
  // set. rst_est_n is held low from the chosen instant until the segment's last estimator word
  // has passed and released in the gap, so the next segment starts the estimator afresh and
  // the model knows its set. Offsets are in ns from the last take seen at rx_out, and they are
  // densest where the reset status reaches the sample path just as the set is taken.
  localparam int TRANSFER_POINTS = 8;
  localparam real TRANSFER_OFFSET [TRANSFER_POINTS] = '{-8.0, -5.0, -4.0, -3.5, -3.0, -2.5, -2.0,
                                                         1.0};
  localparam int FEED_DRAIN_CYCLES = 48;

  // The release comes a fixed number of clk_smp cycles before the next segment, so the
  // estimator's sample counter meets every segment at the same phase within one clk_est period
  // and the take stays on the same slot boundary in most segments.
  localparam int RELEASE_LEAD_CYCLES = 240;
  localparam int GAP_PULSE = 0;
  localparam int AFTER_USE = 1;
  localparam int AT_OFFSET = 2;
  real take_delay = 0.0;
  int transfer_kept = 0;
  int transfer_taken = 0;

  // Time from the drive of a segment's last sub-block sample to the take of the set
  // A set acts on sample m when it is in place in slot m + 3, so it was taken at the rising
  // edge 13.5 cycles after the falling edge that drove sample m.
  function automatic real take_after_close(input longint in_cycle, input int close_sample);
    return (real'(in_cycle - accepted_cycle[close_sample]) + 13.5) * smp_period;
  endfunction

  task automatic transfer_event(input int segment, input int mode, input real offset);
    int previous_set;
    int close_sample;
    int next_line;
    int lead_cycles;
    realtime close_time;
    realtime reset_time;
    logic [260:0] readback;
    string place;
    previous_set = active_set;
    close_sample = segment_first[segment] + SUBBLOCK_SAMPLES - 1;
    play_until_sample(close_sample + 1);
    close_time = $realtime;

    // Assert rst_est_n after the set is in use, at the offset, or in the gap
    if (mode == AFTER_USE) begin
      wait_for_set(previous_set + 1, SUBBLOCK_SAMPLES);
      reset_time = $realtime;
      assert_fast_reset(EST);
    end else if (mode == AT_OFFSET) begin
      #(take_delay + offset);
      reset_time = $realtime;
      assert_fast_reset(EST);
    end
    play_until_sample(segment_first[segment + 1]);
    next_line = stim_position;
    while (next_line < stim_count && !stim[next_line][65])
      next_line++;
    lead_cycles = next_line - stim_position + 1;
    smp_cycles(FEED_DRAIN_CYCLES);
    if (mode == GAP_PULSE) begin
      drain_checks();
      if (active_set != previous_set + 1)
        fail($sformatf("the set of segment %0d never came into use", segment));
      reset_time = $realtime;
      assert_fast_reset(EST);
    end
    smp_cycles(lead_cycles - FEED_DRAIN_CYCLES - RELEASE_LEAD_CYCLES);
    release_fast_reset(EST, 1'b0);
    wait_status_clear(STATUS_EST_RESET | STATUS_EST_BUSY, "estimator restart in a gap");
    if (accepted_count != segment_first[segment + 1])
      fail($sformatf("the gap after segment %0d ended before the estimator was ready", segment));

    // The set in use must be the previous one or the new one, never a mixture
    drain_checks();
    read_active_set(readback);
    if (readback != known_set[active_set]) begin
      if (active_set + 1 < known_set.size() && readback == known_set[active_set + 1]) begin
        active_set++;
        note($sformatf("set %0d came into use after the last output of segment %0d", active_set,
                       segment));
      end else begin
        fail($sformatf("after rst_est_n in segment %0d the active set %h is neither set %0d nor the next one",
                       segment, readback, active_set));
      end
    end
    place = "";
    if (mode == AT_OFFSET)
      place = $sformatf(" %s%0.1f ns from the expected take", offset < 0.0 ? "" : "+", offset);
    if (active_set > previous_set && set_use_cycle.size() > 0 &&
        set_use_cycle[set_use_cycle.size() - 1] > longint'(accepted_cycle[close_sample])) begin
      take_delay = take_after_close(set_use_cycle[set_use_cycle.size() - 1], close_sample);
      place = {place, $sformatf(", %0.1f ns after the take seen at rx_out (%0.1f ns after sample %0d)",
                                reset_time - close_time - take_delay, take_delay, close_sample)};
    end
    if (active_set == previous_set) begin
      known_set.delete(previous_set + 1);
      transfer_kept++;
      note($sformatf("segment %0d: rst_est_n%s, the previous set stays in use", segment, place));
    end else begin
      if (mode == AT_OFFSET)
        transfer_taken++;
      note($sformatf("segment %0d: rst_est_n%s, set %0d of the model in use", segment, place,
                     active_set));
    end
  endtask

  task automatic reset_transfer_sweep();
    bit loaded;
    snapshot_t view;
    int last;
    begin_case("restart", 32'd0, loaded);
    if (!loaded)
      return;
    find_segments();
    last = segment_count - 1;
    if (segment_count != set_count || segment_count < TRANSFER_POINTS + 3) begin
      fail($sformatf("case restart has %0d segments and %0d sets", segment_count, set_count));
      return;
    end
    note($sformatf("estimator resets around %0d coefficient transfers", segment_count - 1));
    start_stimulus(0, stim_used);

    // Restarts from post-reset words only, then resets swept across the take
    transfer_event(0, GAP_PULSE, 0.0);
    transfer_event(1, AFTER_USE, 0.0);
    for (int i = 0; i < TRANSFER_POINTS; i++)
      transfer_event(2 + i, AT_OFFSET, TRANSFER_OFFSET[i]);
    for (int segment = 2 + TRANSFER_POINTS; segment < last; segment++)
      transfer_event(segment, GAP_PULSE, 0.0);
    if (transfer_kept == 0 || transfer_taken == 0)
      fail($sformatf("the resets at offsets did not straddle the transfer: %0d kept the previous set, %0d took the new one",
                     transfer_kept, transfer_taken));

    // Last segment without a reset
    note("last segment without an estimator reset");
    wait_for_set(active_set + 1, 2 * SUBBLOCK_SAMPLES);
    play_to_end();
    drain_checks();
    snapshot_all(view);
    if (input_cycles.size() != 0 || output_count != ingredient_count)
      fail($sformatf("case restart: %0d outputs against %0d samples", output_count,
                     ingredient_count));
    if (view.set != known_set[active_set] || active_set != known_set.size() - 1)
      fail($sformatf("case restart ends with set %0d of %0d in use", active_set,
                     known_set.size() - 1));
    if (view.fifo_overflows != 0)
      fail($sformatf("SMP_FIFO_OVERFLOWS reads %0d after the estimator resets", view.fifo_overflows));
    if (view.subblocks != 1 || view.solves_ok != 1)
      fail($sformatf("after the last estimator reset: %0d closes and %0d solves, expected one",
                     view.subblocks, view.solves_ok));
    if (view.rx_samples != 32'(accepted_count))
      fail($sformatf("SMP_RX_SAMPLES reads %0d against %0d", view.rx_samples, accepted_count));
    if (fll_correction(view) != model_correction(ingredient_count - 1))
      fail($sformatf("SMP_FLL_CORR reads %0d at the end of case restart, the model ends at %0d",
                     fll_correction(view), model_correction(ingredient_count - 1)));
    note($sformatf("%0d resets kept the previous set and %0d took the new one; %0d outputs checked",
                   transfer_kept, transfer_taken, checked_count));
  endtask

  // Register file reset values
  localparam int RESET_CHECKS = 15;
  localparam logic [11:0] RESET_ADDRESS [RESET_CHECKS] = '{
    REG_IRQ_ENABLE, REG_IRQ_STATUS, REG_SMP_CONTROL, REG_NCO_BASE, REG_TX_DELAY, REG_ENV_SHIFT,
    12'h110, 12'h114, 12'h118, 12'h11C, 12'h120, 12'h124, REG_EST_CONTROL, REG_SMP_RX_SAMPLES,
    REG_EST_SUBBLOCKS};

  task automatic expect_register_reset(input string what);
    for (int i = 0; i < RESET_CHECKS; i++)
      expect_register(RESET_ADDRESS[i], 32'd0, what);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq is high", what));
  endtask

  // Release presetn and read ID in the first pclk cycle after it
  task automatic release_presetn();
    logic [31:0] id;
    bit error;
    int waits;
    @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    apb_access(1'b1, 1'b0, REG_ID, 32'd0, id, error, waits);
    note($sformatf("ID read in the first pclk cycle after presetn: 0x%08h, %0d wait states, %s", id,
                   waits, response_name(error)));
    if (error || id[31:8] != 24'h544C01)
      fail("the first access after presetn was not served normally");
  endtask

  localparam int IRQ_QUIET_CYCLES = 20;

  task automatic run_reset_apb();
    bit loaded;
    logic [31:0] unused;
    bit error;
    int waits;
    begin_case("workload", IRQ_COEF_SET, loaded);
    if (!loaded)
      return;
    start_stimulus(0, stim_used);
    wait_for_set(1, 2000);
    expect_irq(IRQ_COEF_SET, "first set");
    play_until_sample(accepted_count + 100);

    // First reset after one apply
    note("register file reset in mid-traffic after one apply");
    @(posedge pclk);
    #1.3;
    presetn = 1'b0;
    #20;
    release_presetn();
    expect_register_reset("after presetn");

    // Second apply with the same values, then the second reset during a held snapshot
    play_until_sample(accepted_count + 300);
    apb_write(REG_IRQ_ENABLE, IRQ_COEF_SET);
    configure_case();
    play_until_sample(accepted_count + 600);
    note("register file reset during a held SNAPSHOT_SMP after two applies");
    race_go = 1'b0;
    race_armed = 1'b1;
    fork
      begin
        apb_access(1'b0, 1'b1, REG_COMMAND, SNAPSHOT_SMP, unused, error, waits);
      end
      begin
        wait (race_go);
        @(negedge pclk);
        #(PCLK_PERIOD * 1.5 + 1.0);
        presetn = 1'b0;
      end
    join
    if (!apb_abandoned)
      fail("the snapshot completed although presetn fell during it");
    #20;
    release_presetn();
    expect_register_reset("after presetn during a held access");

    // The stream was checked against the model all along
    play_until_sample(accepted_count + 200);
    stop_stimulus();
    finish_case(1'b0);

    // Both fast domains reset and released while presetn is low. Their reset flags clear on
    // pclk before presetn rises, and no event occurred, so IRQ_STATUS must stay zero once the
    // register file runs again, well past the five pclk cycles in which an event sets its bit.
    note("both fast domains reset and released while presetn is low");
    @(posedge pclk);
    #1.3;
    presetn = 1'b0;
    #20;
    assert_fast_reset(SMP);
    assert_fast_reset(EST);
    #20;
    release_fast_reset(SMP, 1'b0);
    release_fast_reset(EST, 1'b0);
    pclk_cycles(12);
    release_presetn();
    pclk_cycles(IRQ_QUIET_CYCLES);
    expect_register_reset("after fast-domain resets within presetn");
    if (irq !== 1'b0)
      fail("irq is high after fast-domain resets within presetn");
    wait_status_clear(32'hF, "fetches after presetn");
    expect_register(REG_IRQ_STATUS, 32'd0, "after the fetches that follow presetn");
    latency_figure();
  endtask

  // A sample in every cycle keeps one in four, so the burst drops 540 and takes the count past 512
  localparam int BURST_FIRST = 60;
  localparam int BURST_LINES = 720;

  task automatic run_gaps();
    bit loaded;
    snapshot_t view;
    int first;
    int last;
    int expected_drops;
    int offsets [6] = '{0, 2, 8, 13, 19, 26};
    begin_case("gaps", IRQ_RX_DROP, loaded);
    if (!loaded)
      return;
    note("gaps of 1, 5 and 10,000 slots");
    start_stimulus(0, stim_used);
    play_to_end();
    finish_case(1'b1);

    // A sample two cycles after the one before is dropped, and samples off the slot phase wait
    note("samples closer than four cycles and off the slot phase");
    value_checks = 1'b0;
    first = stim_count + 8;
    last = first + BURST_FIRST + BURST_LINES + 100;
    for (int i = stim_count; i < last; i++)
      stim[i] = '0;
    foreach (offsets[i])
      stim[first + offsets[i]] = {3'b011, 32'(i * 4096 + 100), 32'(i * 1000)};
    for (int i = 0; i < BURST_LINES; i++)
      stim[first + BURST_FIRST + i] = {3'b011, 32'(i * 77 + 5), 32'(i * 31)};
    expected_drops = 1 + BURST_LINES * 3 / 4;
    note($sformatf("then a sample in every cycle for %0d cycles", BURST_LINES));
    start_stimulus(stim_count, last);
    play_to_end();
    smp_cycles(60);
    snapshot_smp(view);
    note($sformatf("SMP_RX_DROPS %0d, SMP_RX_SAMPLES %0d", view.rx_drops, view.rx_samples));
    if (dropped_count != expected_drops || view.rx_drops[15:0] != 16'(expected_drops))
      fail($sformatf("SMP_RX_DROPS reads %0d, the stream dropped %0d, expected %0d", view.rx_drops,
                     dropped_count, expected_drops));
    if (view.rx_samples != 32'(accepted_count))
      fail($sformatf("SMP_RX_SAMPLES reads %0d against %0d", view.rx_samples, accepted_count));
    if (input_cycles.size() != 0)
      fail($sformatf("%0d samples off the slot phase never left rx_out", input_cycles.size()));
    expect_irq(IRQ_RX_DROP, "dropped sample");
    clear_irq(IRQ_RX_DROP, "dropped sample");
    latency_figure();
  endtask

  // The specification bounds the settled correction for fll_offset and fll_exact. Case
  // fll_strong ends before its loop has settled and is compared bit for bit only: its jammer
  // takes B past half scale, where the sign bit of each discriminator operand differs from bit 14.
  task automatic run_fll();
    string cases [3] = '{"fll_offset", "fll_exact", "fll_strong"};
    foreach (cases[c]) begin
      bit loaded;
      snapshot_t view;
      int expected;
      int error;
      int worst;
      int tail_from;
      int reads = 0;
      begin_case(cases[c], 32'd0, loaded);
      if (!loaded)
        continue;
      expected = int'($signed(24'(JAMMER_WORD - cfg_nco_base)));
      tail_from = ingredient_count * 3 / 4;
      worst = 0;
      note($sformatf("%s: NCO_BASE %0d, correction expected near %0d", cases[c], cfg_nco_base,
                     expected));
      start_stimulus(0, stim_used);
      while (stim_active) begin
        snapshot_smp(view);
        reads++;
        error = fll_correction(view) - expected;
        if (error < 0)
          error = -error;
        if (expected == 0 || accepted_count >= tail_from)
          if (error > worst)
            worst = error;
      end
      note($sformatf("%s: %0d read-backs, correction off by at most %0d LSB %s", cases[c], reads,
                     worst, expected == 0 ? "over the run" : "over its last quarter"));
      if (cases[c] != "fll_strong" && worst > FLL_TOLERANCE)
        fail($sformatf("%s: FLL correction strays %0d LSB from %0d, more than %0d", cases[c], worst,
                       expected, FLL_TOLERANCE));
      finish_case(1'b1);
    end
    latency_figure();
  endtask

  task automatic run_delay();
    int delays [6] = '{0, 1, 2, 511, 1022, 1023};
    foreach (delays[d]) begin
      bit loaded;
      begin_case($sformatf("delay_%0d", delays[d]), 32'd0, loaded);
      if (!loaded)
        continue;
      if (cfg_tx_delay != delays[d])
        fail($sformatf("case delay_%0d configures TX_DELAY %0d", delays[d], cfg_tx_delay));
      start_stimulus(0, stim_used);
      wait_for_set(1, 2000);
      play_until_sample(accepted_count + 64);
      stop_stimulus();
      finish_case(1'b0);
    end
    latency_figure();
  endtask

  task automatic run_singular();
    bit loaded;
    snapshot_t view;
    logic [31:0] status;
    begin_case("nojammer", IRQ_SOLVE_FAILED | IRQ_COEF_SET, loaded);
    if (loaded) begin
      note("no jammer: every solve must fail and the cleared set stay in use");
      if (solve_count < 1 || model_solves_ok(1) != 0)
        fail("case nojammer should fail the solve of its first sub-block");
      start_stimulus(0, stim_used);
      play_until_sample(SUBBLOCK_SAMPLES + 300);
      stop_stimulus();
      finish_case(1'b0);
      expect_irq(IRQ_SOLVE_FAILED, "failed solve");
      apb_read(REG_IRQ_STATUS, status);
      if (status & IRQ_COEF_SET)
        fail("IRQ_STATUS.COEF_SET set although no solve succeeded");
      clear_irq(IRQ_SOLVE_FAILED, "failed solve");
    end

    // A floor at the mean diagonal fails the pivot of column 1, which lies below the mean of the
    // taps' diagonal (the column-0 pivot, the jammer power sum, needs only to be positive), so the
    // close of sub-block 1 fails and its set never arrives. Estimator values wait for the next close, so each apply covers one close.
    begin_case("workload", IRQ_SOLVE_FAILED, loaded);
    if (!loaded)
      return;
    if (set_count < 3 || model_solves_ok(3) != 3)
      fail("case workload should solve its first three sub-blocks");
    known_set.delete(2);
    note("singular window: FLOOR_SHIFT 0 for the close of sub-block 1");
    start_stimulus(0, stim_used);
    wait_for_set(1, 2000);
    if (accepted_count > SUBBLOCK_SAMPLES * 2 - 64)
      fail("set 1 came too late to place the floor change before the next close");
    apb_write(REG_EST_CONTROL, est_control_word(0));
    command(APPLY_EST);
    play_until_sample(SUBBLOCK_SAMPLES * 2 + 64);
    apb_write(REG_EST_CONTROL, est_control_word(cfg_floor_shift));
    command(APPLY_EST);
    play_until_sample(SUBBLOCK_SAMPLES * 2 + 400);
    expect_irq(IRQ_SOLVE_FAILED, "failed solve");
    if (active_set != 1)
      fail($sformatf("set %0d in use after a failed solve, expected the old set 1", active_set));
    wait_for_set(2, 1000);
    play_until_sample(accepted_count + 64);
    stop_stimulus();
    drain_checks();
    snapshot_all(view);
    if (view.solves_failed != 1 || view.solves_ok != 2 || view.subblocks != 3)
      fail($sformatf("after the singular window: %0d closes, %0d solved, %0d failed",
                     view.subblocks, view.solves_ok, view.solves_failed));
    if (view.set != known_set[2])
      fail("read-back set differs from the set of sub-block 2");
    if (input_cycles.size() != 0)
      fail($sformatf("%0d rx_in samples never left rx_out", input_cycles.size()));
    latency_figure();

    // A floor above the column-0 pivot and below the others: every solve succeeds
    run_pivot_floor();
  endtask

  // Pivot floor above the column-0 pivot
  // The case's floor lies between D_0, the jammer power, and the pivots D_1 to D_8 in every
  // window. D_0 is held only to be positive, so every solve succeeds with the model's set, and
  // each set comes into use within the solve bound of its close. The bench is at its limit of
  // twelve runs, so the singular run ends with this case; +test=pivot_floor runs it alone.
  task automatic run_pivot_floor();
    bit loaded;
    snapshot_t view;
    logic [31:0] status;
    begin_case("pivot_floor", IRQ_SOLVE_FAILED | IRQ_COEF_SET, loaded);
    if (!loaded)
      return;
    if (solve_count < 4 || model_solves_ok(solve_count) != solve_count)
      fail($sformatf("case pivot_floor should solve every one of its %0d closes", solve_count));
    note($sformatf("pivot floor: FLOOR_SHIFT %0d over %0d closes", cfg_floor_shift, solve_count));
    start_stimulus(0, stim_used);
    play_to_end();
    finish_case(1'b1);
    solve_figures();
    // The last close leaves 64 samples, fewer than a solve takes, so its set is seen in the
    // read-back after the stream and not on an output.
    if (active_set != solve_count || set_use_cycle.size() < solve_count - 1)
      fail($sformatf("set %0d in use after %0d closes, %0d seen on outputs", active_set, solve_count,
                     set_use_cycle.size()));
    if (solve_bound_max > SOLVE_BOUND_CYCLES)
      fail($sformatf("a set came into use up to %0d clk_est cycles after its close, above %0d",
                     solve_bound_max, SOLVE_BOUND_CYCLES));
    snapshot_all(view);
    if (view.solves_ok[15:0] != 16'(solve_count) || view.solves_failed != 32'd0)
      fail($sformatf("EST_SOLVES_OK reads %0d and EST_SOLVES_FAILED %0d after %0d closes",
                     view.solves_ok, view.solves_failed, solve_count));
    apb_read(REG_IRQ_STATUS, status);
    if (status & IRQ_SOLVE_FAILED)
      fail($sformatf("IRQ_STATUS reads 0x%0h: SOLVE_FAILED raised although every solve succeeds",
                     status));
    if (!(status & IRQ_COEF_SET))
      fail($sformatf("IRQ_STATUS reads 0x%0h: COEF_SET missing", status));
    latency_figure();
  endtask

  // Saturated coefficients, an exact first pivot and full-scale samples
  task automatic run_saturation();
    bit loaded;
    snapshot_t view;
    begin_case("saturation", IRQ_COEF_SET, loaded);
    if (!loaded)
      return;
    if (set_count != 2 || model_set[0][260:256] != 5'd0 || model_set[0][15:0] != 16'h7FFF)
      fail("case saturation should solve two sets with cs 0 and c_0 saturated");
    note("coefficients saturated at cs 0, then full-scale receive and transmit samples");
    start_stimulus(0, stim_used);
    wait_for_set(1, 2000);
    expect_irq(IRQ_COEF_SET, "saturated set");
    clear_irq(IRQ_COEF_SET, "saturated set");
    play_to_end();
    finish_case(1'b1);
    snapshot_smp(view);
    note($sformatf("SMP_COEF_SHIFT %0d, c_0 %s", view.set[260:256], iq(view.set[31:0])));
    if (view.set[260:256] != 5'd0 || view.set[15:0] != 16'h7FFF)
      fail("the active set does not hold cs 0 and the saturated c_0");
    latency_figure();
  endtask

  task automatic run_fifo_full();
    bit loaded;
    snapshot_t view;
    snapshot_t during;
    logic [31:0] count_in_reset;
    begin_case("workload", IRQ_FIFO_OVERFLOW, loaded);
    if (!loaded)
      return;
    follow_readback();
    note("clk_est slowed to 2 ns, below the estimator's rate");
    est_period = 2.0;
    start_stimulus(0, stim_used);
    // 1,536 samples give 256 words to the estimator at 9 cycles a word (L = 6) of 2 ns
    play_until_sample(3 * SUBBLOCK_SAMPLES);
    snapshot_all(view);
    note($sformatf("%0d words lost, FIFO peak %0d, %0d closes, %0d sets", view.fifo_overflows,
                   view.fifo_peak, view.subblocks, view.coef_sets));
    if (view.fifo_overflows == 0)
      fail("no overflow counted with clk_est too slow");
    if (view.fifo_peak != 64)
      fail($sformatf("EST_FIFO_PEAK reads %0d with the FIFO overflowing", view.fifo_peak));
    if (view.subblocks == 0)
      fail("no sub-block closed while the FIFO overflowed");
    expect_irq(IRQ_FIFO_OVERFLOW, "FIFO overflow");

    // Estimator reset while the FIFO is full, then recovery at the full clock rate
    note("estimator reset with the FIFO full");
    assert_fast_reset(EST);
    #30;
    snapshot_smp(during);
    count_in_reset = during.fifo_overflows;
    smp_cycles(200);
    snapshot_smp(during);
    if (during.fifo_overflows != count_in_reset)
      fail($sformatf("overflows counted while the estimator is in reset: %0d then %0d",
                     count_in_reset, during.fifo_overflows));
    est_period = EST_PERIOD;
    release_fast_reset(EST, 1'b0);
    first_cycle_write(EST);
    wait_status_clear(STATUS_EST_RESET | STATUS_EST_BUSY, "estimator reset");
    wait_for_set(active_set + 1, 2000);
    play_until_sample(accepted_count + 100);
    stop_stimulus();
    drain_checks();
    snapshot_all(view);
    note($sformatf("after recovery: %0d words lost, %0d closes, %0d sets", view.fifo_overflows,
                   view.subblocks, view.coef_sets));
    clear_irq(IRQ_FIFO_OVERFLOW, "FIFO overflow");
    if (view.fifo_overflows != count_in_reset)
      fail($sformatf("overflows went on after recovery: %0d then %0d", count_in_reset,
                     view.fifo_overflows));
    if (view.subblocks == 0 || view.solves_ok == 0)
      fail("the estimator did not resume after its reset");
    if (input_cycles.size() != 0)
      fail($sformatf("%0d rx_in samples never left rx_out", input_cycles.size()));
    latency_figure();
  endtask

  // Register map and requests that meet on one register or domain
  task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input bit error_expected, input string what);
    logic [31:0] value;
    bit error;
    int waits;
    apb_access(1'b0, write, address, data, value, error, waits);
    if (error != error_expected)
      fail($sformatf("%s: %s", what, response_name(error)));
    if (!write && error && value != 0)
      fail($sformatf("%s: read 0x%08h", what, value));
  endtask

  task automatic expect_mask(input logic [11:0] address, input logic [31:0] mask);
    apb_write(address, 32'hFFFF_FFFF);
    expect_register(address, mask, "writable bits");
    apb_write(address, 32'd0);
  endtask

  localparam int MASK_CHECKS = 11;
  localparam logic [11:0] MASK_ADDRESS [MASK_CHECKS] = '{
    REG_IRQ_ENABLE, REG_SMP_CONTROL, REG_NCO_BASE, REG_TX_DELAY, REG_ENV_SHIFT, 12'h110, 12'h114,
    12'h118, 12'h11C, 12'h120, 12'h124};
  localparam logic [31:0] MASK_VALUE [MASK_CHECKS] = '{
    32'h0000_000F, 32'h001F_1F03, 32'h00FF_FFFF, 32'h0000_03FF, 32'h0000_000F, 32'h0000_FFFF,
    32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_FFFF};

  // Estimator apply while the stream pauses in the middle of a sub-block
  // The apply must complete without waiting for a close. Case pause solves its second set
  // with the REG_SHIFT applied here and its first with the configured one.
  localparam int PAUSE_REG_SHIFT = 9;
  localparam int APPLY_WAIT_LIMIT = 16;

  task automatic paused_apply();
    logic [31:0] unused;
    bit error;
    int waits;
    if (segment_count != 2) begin
      fail($sformatf("case pause has %0d segments, expected 2", segment_count));
      return;
    end
    play_until_sample(segment_first[1]);
    apb_write(REG_EST_CONTROL, 32'(cfg_est_enable | (PAUSE_REG_SHIFT << 8) |
                                    (cfg_floor_shift << 16)));
    apb_access(1'b0, 1'b1, REG_COMMAND, APPLY_EST, unused, error, waits);
    note($sformatf("APPLY_EST of REG_SHIFT %0d with the stream paused after sample %0d: %s, %0d wait states",
                   PAUSE_REG_SHIFT, segment_first[1], response_name(error), waits));
    if (error)
      fail("APPLY_EST with the stream paused gave PSLVERR");
    if (waits > APPLY_WAIT_LIMIT)
      fail($sformatf("APPLY_EST with the stream paused took %0d wait states, more than %0d", waits,
                     APPLY_WAIT_LIMIT));
    if (accepted_count != segment_first[1])
      fail("the stream resumed before APPLY_EST completed");
  endtask

  // Shadow write during the post-reset fetch
  // NCO_BASE changes from 0x3FFFFF to 0x400000, every bit at once, and the FLL correction at
  // the end of case nco_low or nco_high shows which whole word the sample path used. The write
  // starts 0 to 10 pclk cycles after rst_smp_n rises, which spans the fetch.
  localparam int FETCH_SWEEP = 11;

  task automatic fetch_write_sweep();
    bit loaded;
    bit error;
    int waits;
    int held = 0;
    int low_correction;
    int high_correction;
    int correction;
    logic [31:0] low_word;
    logic [31:0] high_word;
    logic [31:0] status;
    logic [31:0] value;
    string outcome;
    load_case("nco_high", loaded);
    if (!loaded)
      return;
    high_word = 32'(cfg_nco_base);
    high_correction = model_correction(ingredient_count - 1);
    load_case("nco_low", loaded);
    if (!loaded)
      return;
    low_word = 32'(cfg_nco_base);
    low_correction = model_correction(ingredient_count - 1);
    if (low_correction == high_correction)
      fail("cases nco_low and nco_high end with the same FLL correction");
    note($sformatf("shadow NCO_BASE writes of 0x%06h during the fetch of 0x%06h", high_word, low_word));
    write_smp_shadow();
    command(APPLY_SMP);
    wait_status_clear(STATUS_SMP_BUSY, "NCO_BASE apply");

    for (int delay = 0; delay < FETCH_SWEEP; delay++) begin
      // Reset, then write NCO_BASE at the chosen pclk cycle
      assert_fast_reset(SMP);
      #30;
      release_fast_reset(SMP, 1'b0);
      #(PCLK_PERIOD * delay);
      apb_access(1'b1, 1'b1, REG_NCO_BASE, high_word, value, error, waits);
      apb_read(REG_STATUS, status);
      wait_status_clear(STATUS_SMP_RESET | STATUS_SMP_BUSY, "fetch after rst_smp_n");

      // Play the stream and read the correction that the live NCO_BASE gave
      start_checking(1'b1);
      start_stimulus(0, stim_used);
      play_to_end();
      smp_cycles(60);
      command(SNAPSHOT_SMP);
      apb_read(REG_SMP_FLL_CORR, value);
      correction = int'($signed(value));
      outcome = correction == low_correction ? "old word" :
                correction == high_correction ? "new word" : "neither word";
      note($sformatf("write %0d pclk cycles after release: %s, %0d wait states, STATUS 0x%0h, FLL correction %0d (%s)",
                     delay, response_name(error), waits, status, correction, outcome));
      if (error)
        fail("shadow write during the fetch gave PSLVERR");
      if (correction != low_correction && correction != high_correction)
        fail($sformatf("FLL correction %0d after the fetch matches neither NCO_BASE (%0d or %0d)",
                       correction, low_correction, high_correction));
      if (waits > 0) begin
        held++;
        if (correction != low_correction)
          fail("a shadow write held by the fetch reached the sample path with that fetch");
        if (status & STATUS_SMP_BUSY)
          fail("a held shadow write completed before the fetch was acknowledged");
      end
      apb_write(REG_NCO_BASE, low_word);
    end
    if (held == 0)
      fail("no shadow write during the fetch was held with wait states");
    drain_checks();
    if (input_cycles.size() != 0)
      fail($sformatf("%0d rx_in samples never left rx_out", input_cycles.size()));
  endtask

  // Filter taps switched while the stream runs
  // Cases taps_a and taps_b share their stimulus, with the FLL off, and differ only in their
  // taps, so their ingredients differ only in B. Once set 1 is in use the estimator is stopped
  // at its next close, which keeps set 1, and the taps alternate between the two cases, each
  // switch written to the shadow registers and applied while samples flow. A switch takes effect
  // between two slots, so every output is computed with the taps of one case, the switch moves
  // the outputs from one case to the other once, and it must be seen within 64 samples of the
  // apply. Taps that change within a slot give B(m) from taps of both cases, which neither
  // case explains.
  localparam int TAP_SWITCHES = 12;
  localparam int TAP_SWITCH_SAMPLES = 64;

  task automatic tap_switch_sweep();
    bit loaded;
    logic [15:0] taps [2][6];
    int alt_samples;
    int first_sample;
    load_case("taps_b", loaded);
    if (!loaded)
      return;
    foreach (ingredient[i])
      ingredient_alt[i] = ingredient[i];
    alt_samples = ingredient_count;
    alt_case_name = case_name;
    foreach (taps[1][i])
      taps[1][i] = cfg_filter_tap[i];
    begin_case("taps_a", 32'd0, loaded);
    if (!loaded)
      return;
    foreach (taps[0][i])
      taps[0][i] = cfg_filter_tap[i];
    if (alt_samples != ingredient_count || cfg_fll_enable != 0)
      fail("cases taps_a and taps_b should share a stream of the same length with the FLL off");
    foreach (taps[0][i])
      if (taps[0][i] == taps[1][i])
        fail($sformatf("cases taps_a and taps_b share FILTER_TAP%0d", i));
    note($sformatf("filter tap switch: %0d switches between cases taps_a and taps_b while samples flow",
                   TAP_SWITCHES));
    start_stimulus(0, stim_used);
    wait_for_set(1, 2000);
    apb_write(REG_EST_CONTROL, est_control_word(cfg_floor_shift) & ~32'h1);
    command(APPLY_EST);
    for (int k = 0; k < TAP_SWITCHES; k++) begin
      for (int i = 0; i < 6; i++)
        apb_write(REG_FILTER_TAP0 + 12'(4 * i), {16'd0, taps[1 - tap_side][i]});
      first_sample = accepted_count;
      tap_switches_pending++;
      command(APPLY_SMP);
      while (tap_switches_pending > 0 && stim_active &&
             accepted_count < first_sample + TAP_SWITCH_SAMPLES)
        @(stream_progress);
      if (tap_switches_pending > 0) begin
        fail($sformatf("tap switch %0d: no output used the new taps within %0d samples of the apply",
                       k, TAP_SWITCH_SAMPLES));
        break;
      end
      smp_cycles(k % 4 + 1);
    end
    play_until_sample(accepted_count + 16);
    stop_stimulus();
    smp_cycles(LATENCY_LIMIT + 4);
    drain_checks();
    note($sformatf("filter tap switch: %0d of %0d switches seen, %0d outputs checked, set %0d in use",
                   tap_switches_seen, TAP_SWITCHES, checked_count, active_set));
    if (tap_switches_seen != TAP_SWITCHES)
      fail($sformatf("%0d of %0d filter tap switches were seen at rx_out", tap_switches_seen,
                     TAP_SWITCHES));
    if (active_set != 1)
      fail($sformatf("set %0d in use after the estimator was stopped, expected set 1", active_set));
    if (input_cycles.size() != 0)
      fail($sformatf("%0d rx_in samples never left rx_out", input_cycles.size()));
  endtask

  task automatic run_apb();
    bit loaded;
    snapshot_t prior;
    logic [31:0] value;
    bit error;
    int waits;
    int apply_waits;
    load_case("workload", loaded);
    if (!loaded)
      return;
    scan_clock_on = 1'b1;
    power_on();

    note("register map");
    expect_register(REG_STATUS, 32'd0, "STATUS after power-on");
    expect_register_reset("power-on");
    for (int i = 0; i < MASK_CHECKS; i++)
      expect_mask(MASK_ADDRESS[i], MASK_VALUE[i]);
    expect_mask(REG_EST_CONTROL, 32'h001F_1F01);
    expect_error(1'b0, 12'h014, 32'd0, 1'b1, "read of unmapped 0x014");
    expect_error(1'b1, 12'h300, 32'h5A5A_5A5A, 1'b1, "write to unmapped 0x300");
    expect_error(1'b0, 12'hFFC, 32'd0, 1'b1, "read of unmapped 0xFFC");
    expect_error(1'b1, REG_ID, 32'd0, 1'b0, "write to ID");
    check_id();
    expect_error(1'b1, REG_SMP_RX_SAMPLES, 32'h1234, 1'b0, "write to SMP_RX_SAMPLES");
    expect_register(REG_SMP_RX_SAMPLES, 32'd0, "write to a read-only register");
    expect_register(REG_COMMAND, 32'd0, "COMMAND");
    apb_write(REG_TX_DELAY, 32'h2AA);
    expect_error(1'b1, REG_TX_DELAY | 12'h003, 32'h155, 1'b1, "write with paddr[1:0] set");
    expect_register(REG_TX_DELAY, 32'h2AA, "write with paddr[1:0] set has no effect");
    expect_error(1'b0, REG_TX_DELAY | 12'h001, 32'd0, 1'b1, "read with paddr[1:0] set");
    apb_write(REG_TX_DELAY, 32'd0);

    // Commands with no bit or two bits fail at once and change nothing
    command(SNAPSHOT_SMP);
    read_smp_view(prior);
    apb_access(1'b0, 1'b1, REG_COMMAND, 32'd0, value, error, waits);
    if (!error || waits != 0)
      fail($sformatf("COMMAND 0: %s after %0d wait states", response_name(error), waits));
    apb_access(1'b0, 1'b1, REG_COMMAND, SNAPSHOT_SMP | SNAPSHOT_EST, value, error, waits);
    if (!error || waits != 0)
      fail($sformatf("COMMAND with two bits: %s after %0d wait states", response_name(error),
                     waits));

    // Shadow write while the sample path is in reset, then a reset during its own fetch
    note("shadow writes, fetches and applies that meet");
    cfg_tx_delay = (cfg_tx_delay + 7) % 1024;
    configure_case();
    cfg_tx_delay = int'(config_word[0][9:0]);
    assert_fast_reset(SMP);
    #30;
    apb_access(1'b0, 1'b1, REG_TX_DELAY, 32'(cfg_tx_delay), value, error, waits);
    if (error || waits != 0)
      fail($sformatf("shadow write during the reset: %s after %0d wait states",
                     response_name(error), waits));
    release_fast_reset(SMP, 1'b0);
    pclk_cycles(2);
    assert_fast_reset(SMP);
    #20;
    release_fast_reset(SMP, 1'b0);
    apb_access(1'b1, 1'b1, REG_COMMAND, APPLY_SMP, value, error, waits);
    note($sformatf("APPLY_SMP in the first pclk cycle after the reset: %s, %0d wait states",
                   response_name(error), waits));
    apb_access(1'b0, 1'b1, REG_COMMAND, SNAPSHOT_SMP, value, error, waits);
    note($sformatf("SNAPSHOT_SMP during the fetch: %s, %0d wait states", response_name(error),
                   waits));
    wait_status_clear(STATUS_SMP_RESET | STATUS_SMP_BUSY, "sample path fetch");
    expect_register(REG_TX_DELAY, 32'(cfg_tx_delay), "shadow written during reset");

    // Two applies back to back
    command(APPLY_SMP);
    command(APPLY_SMP);

    // A second estimator apply before the close replaces the waiting values
    command(APPLY_EST);
    apb_write(REG_EST_CONTROL, est_control_word(0));
    command(APPLY_EST);
    apb_write(REG_EST_CONTROL, est_control_word(cfg_floor_shift));
    apb_access(1'b0, 1'b1, REG_COMMAND, APPLY_EST, value, error, waits);
    if (error)
      fail("the second APPLY_EST gave PSLVERR");
    note($sformatf("second APPLY_EST before the close: %0d wait states", waits));

    // The fetched TX_DELAY and the replaced floor must give the model's sets
    // Case pause has the workload's configuration.
    load_case("pause", loaded);
    if (!loaded)
      return;
    find_segments();
    note("stream with the configuration that the fetch and the applies delivered");

    // No sub-block has closed since power_on, so the counters start from zero
    counter_base = '{default: '0};
    start_checking(1'b1);
    start_stimulus(0, stim_used);
    paused_apply();
    wait_for_set(2, 3000);
    play_until_sample(accepted_count + 32);
    stop_stimulus();
    finish_case(1'b0);
    fetch_write_sweep();
    tap_switch_sweep();
    latency_figure();
  endtask

  // APB transfer on scan_clk
  // With test_mode high the register file runs on scan_clk, so this transfer is driven on the
  // falling scan_clk edge and bypasses the pclk driver, which stays idle meanwhile.
  task automatic scan_apb_transfer(input bit immediate, input bit write, input logic [11:0] address,
                                   input logic [31:0] data, output logic [31:0] read_data,
                                   output bit error, output int waits);
    if (!immediate)
      @(negedge scan_clk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'd0;
    @(negedge scan_clk);
    penable = 1'b1;
    waits = 0;
    while (pready !== 1'b1) begin
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB %s of 0x%03h on scan_clk never completed", write ? "write" : "read",
                       address));
        break;
      end
      @(negedge scan_clk);
    end
    read_data = prdata;
    error = pslverr === 1'b1;
    @(negedge scan_clk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  endtask

  task automatic expect_scan_read(input logic [11:0] address, input logic [31:0] expected,
                                  input string what);
    logic [31:0] value;
    bit error;
    int waits;
    scan_apb_transfer(1'b0, 1'b0, address, 32'd0, value, error, waits);
    if (error || value !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h with %s, expected 0x%08h", what, address,
                     value, response_name(error), expected));
  endtask

  // Stop scan_clk low before test_mode changes
  task automatic stop_scan_clock();
    scan_clock_on = 1'b0;
    wait (scan_clk === 1'b0);
    #1.0;
  endtask

  localparam logic [31:0] TEST_ENABLE_VALUE = 32'h0000_000A;
  localparam logic [31:0] SCAN_ENABLE_VALUE = 32'h0000_0005;
  localparam int STOPPED_LINES = 256;
  localparam int STOPPED_SCAN_CYCLES = 10;

  task automatic run_test_mode();
    bit loaded;
    logic [31:0] id;
    logic [31:0] value;
    bit error;
    int waits;
    load_case("workload", loaded);
    if (!loaded)
      return;
    power_on();
    apb_read(REG_ID, id);
    apb_write(REG_IRQ_ENABLE, TEST_ENABLE_VALUE);

    // Enter capture mode while pclk and scan_clk are low, so neither mux switches on an edge
    note("test_mode high with scan_en low: the register file runs on scan_clk");
    @(negedge pclk);
    #0.5;
    test_mode = 1'b1;
    scan_clock_on = 1'b1;

    // scan_en never falls here, so neither fast domain gets a clock pulse. Samples must not
    // leave, and the estimator cannot acknowledge the transfer that follows its reset.
    note("samples and an estimator reset while the fast clocks are stopped");
    inputs_ignored = 1'b1;
    start_stimulus(0, STOPPED_LINES);
    rst_est_n = 1'b0;
    #SCAN_PERIOD;
    rst_est_n = 1'b1;
    repeat (STOPPED_SCAN_CYCLES) @(negedge scan_clk);
    scan_apb_transfer(1'b0, 1'b0, REG_STATUS, 32'd0, value, error, waits);
    note($sformatf("STATUS on scan_clk after rst_est_n: 0x%0h", value));
    if ((value & STATUS_EST_RESET) != 0 || (value & STATUS_EST_BUSY) == 0)
      fail($sformatf("STATUS reads 0x%0h with clk_est stopped after its reset, expected EST_BUSY alone",
                     value));
    play_to_end();
    smp_cycles(LATENCY_LIMIT + 8);

    expect_scan_read(REG_ID, id, "ID on scan_clk");
    expect_scan_read(REG_IRQ_ENABLE, TEST_ENABLE_VALUE, "IRQ_ENABLE kept into test mode");
    scan_apb_transfer(1'b0, 1'b1, REG_IRQ_ENABLE, SCAN_ENABLE_VALUE, value, error, waits);
    if (error)
      fail("write of IRQ_ENABLE on scan_clk gave PSLVERR");
    expect_scan_read(REG_IRQ_ENABLE, SCAN_ENABLE_VALUE, "IRQ_ENABLE written on scan_clk");

    // The port drives the reset directly, so an access in the first cycle after it has no wait
    note("presetn in test mode, then a read in the first scan_clk cycle after it");
    @(negedge scan_clk);
    #1.0;
    presetn = 1'b0;
    #(SCAN_PERIOD * 2);
    @(negedge scan_clk);
    #0.5;
    presetn = 1'b1;
    scan_apb_transfer(1'b1, 1'b0, REG_IRQ_ENABLE, 32'd0, value, error, waits);
    note($sformatf("IRQ_ENABLE read in the first scan_clk cycle after presetn: 0x%08h, %0d wait states, %s",
                   value, waits, response_name(error)));
    if (error || value != 32'd0 || waits != 0)
      fail("presetn in test mode did not reset the register file directly");

    // Back to functional mode from a full reset
    note("test_mode low and a power-on reset");
    stop_scan_clock();
    @(negedge pclk);
    #0.5;
    test_mode = 1'b0;
    power_on();
    expect_register(REG_STATUS, 32'd0, "STATUS after test mode");
    expect_register(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after test mode");
    latency_figure();
  endtask

  // Run selection
  // Each run is a process of its own, which keeps every generated function small.
  int run_code = -1;
  event run_start;

  initial begin : main
    string names [13] = '{"workload", "reset_smp", "reset_est", "reset_apb", "gaps", "fll", "delay", "singular", "fifo_full", "apb",
                          "saturation", "test_mode", "pivot_floor"};
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", smp_period))
      smp_period = 1.017253;
    note($sformatf("run %s, clk_smp period %0.6f ns", test_name, smp_period));
    foreach (names[i])
      if (names[i] == test_name)
        run_code = i;
    if (run_code < 0) begin
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end
    #0.01;
    -> run_start;
  end

  initial begin : workload_run
    @(run_start);
    if (run_code == 0) begin
      run_workload();
      finish_run();
    end
  end

  initial begin : reset_smp_run
    @(run_start);
    if (run_code == 1) begin
      run_reset_smp();
      finish_run();
    end
  end

  initial begin : reset_est_run
    @(run_start);
    if (run_code == 2) begin
      run_reset_est();
      finish_run();
    end
  end

  initial begin : reset_apb_run
    @(run_start);
    if (run_code == 3) begin
      run_reset_apb();
      finish_run();
    end
  end

  initial begin : gaps_run
    @(run_start);
    if (run_code == 4) begin
      run_gaps();
      finish_run();
    end
  end

  initial begin : fll_run
    @(run_start);
    if (run_code == 5) begin
      run_fll();
      finish_run();
    end
  end

  initial begin : delay_run
    @(run_start);
    if (run_code == 6) begin
      run_delay();
      finish_run();
    end
  end

  initial begin : singular_run
    @(run_start);
    if (run_code == 7) begin
      run_singular();
      finish_run();
    end
  end

  initial begin : fifo_full_run
    @(run_start);
    if (run_code == 8) begin
      run_fifo_full();
      finish_run();
    end
  end

  initial begin : apb_run
    @(run_start);
    if (run_code == 9) begin
      run_apb();
      finish_run();
    end
  end

  initial begin : saturation_run
    @(run_start);
    if (run_code == 10) begin
      run_saturation();
      finish_run();
    end
  end

  initial begin : test_mode_run
    @(run_start);
    if (run_code == 11) begin
      run_test_mode();
      finish_run();
    end
  end

  initial begin : pivot_floor_run
    @(run_start);
    if (run_code == 12) begin
      run_pivot_floor();
      finish_run();
    end
  end

  // End of a run
  task automatic finish_run();
    note($sformatf("run %s: %0d outputs, largest latency %0d cycles, %0d failures", test_name,
                   output_count, max_latency, failures));
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  endtask

endmodule
