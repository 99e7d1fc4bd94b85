// LDL solver
module solver
  import tlc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  est_config_t cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic sum_valid,
  input  logic [5:0] sum_index,
  input  logic [51:0] sum_data,
  input  logic window_done,
  output logic result_valid,
  output logic [BANK_WIDTH-1:0] result_bank,
  output logic solve_failed_event,
  output logic [15:0] solves_ok,
  output logic [15:0] solves_failed,
  output logic busy
);

  // workspace words
  localparam logic [6:0] FACTOR_BASE = 7'd45;
  localparam logic [6:0] RHS_REAL_BASE = 7'd81;
  localparam logic [6:0] RHS_IMAG_BASE = 7'd90;
  localparam logic [6:0] VECTOR_BASE = 7'd99;
  localparam logic [6:0] RECIP_BASE = 7'd108;
  localparam logic [6:0] UNUSED_WORD = 7'd127;

  localparam logic [31:0] FP_ONE = 32'h3F80_0000;

  typedef logic [64*7-1:0] address_table_t;

  // first word of each row of the lower triangle
  function automatic logic [6:0] triangle(input logic [3:0] row);
    logic [6:0] index;
    index = (row > 4'd8) ? 7'd8 : {3'd0, row};
    return 7'((index * (index + 7'd1)) >> 1);
  endfunction

  // The table is returned as one flat vector, because Icarus cannot evaluate a parameter of an
  // unpacked or multidimensional type.
  function automatic address_table_t sum_addresses();
    logic [6:0] entry [64];
    address_table_t table_out;
    int index;
    index = 0;
    for (int k = 0; k < 8; k++) begin
      for (int l = k; l < 8; l++) begin
        entry[index] = 7'((l + 1) * (l + 2) / 2 + k + 1);
        index++;
      end
    end
    for (int k = 0; k < 8; k++) begin
      entry[36 + k] = RHS_REAL_BASE + 7'(k + 1);
      entry[44 + k] = RHS_IMAG_BASE + 7'(k + 1);
      entry[53 + k] = 7'((k + 1) * (k + 2) / 2);
    end
    entry[52] = 7'd0;
    entry[61] = RHS_REAL_BASE;
    entry[62] = RHS_IMAG_BASE;
    entry[63] = UNUSED_WORD;

    // pack the entries
    for (int word = 0; word < 64; word++) begin
      table_out[7*word +: 7] = entry[word];
    end
    return table_out;
  endfunction

  localparam address_table_t SUM_ADDRESS = sum_addresses();

  function automatic logic [6:0] matrix_word(input logic [3:0] row, input logic [3:0] column);
    return triangle(row) + {3'd0, column};
  endfunction

  function automatic logic [6:0] factor_word(input logic [3:0] row, input logic [3:0] column);
    return FACTOR_BASE + triangle(row - 4'd1) + {3'd0, column};
  endfunction

  // scale by a power of two, flushing to zero
  function automatic logic [31:0] scale_down(input logic [31:0] value, input logic [5:0] shift);
    logic [8:0] exponent;
    exponent = {1'b0, value[30:23]} - {3'd0, shift};
    if (value[30:23] == 8'd0 || exponent[8] || exponent == 9'd0) begin
      return 32'd0;
    end
    return {value[31], exponent[7:0], value[22:0]};
  endfunction

  function automatic logic [7:0] scaled_exponent(input logic [31:0] value, input logic [5:0] shift);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] scaled;
    /* verilator lint_on UNUSEDSIGNAL */
    scaled = scale_down(value, shift);
    return scaled[30:23];
  endfunction

  // operation tags
  typedef enum logic [1:0] {
    ADDEND_ZERO,
    ADDEND_INIT,
    ADDEND_ACC
  } addend_t;

  typedef enum logic [1:0] {
    ACTION_NONE,
    ACTION_WRITE,
    ACTION_LOW,
    ACTION_PAIR
  } action_t;

  typedef enum logic [1:0] {
    CAPTURE_NONE,
    CAPTURE_MEAN,
    CAPTURE_PIVOT
  } capture_t;

  typedef struct packed {
    logic       chain;
    addend_t    addend;
    action_t    action;
    capture_t   capture;
    logic [6:0] address;
  } op_tag_t;

  typedef enum logic [1:0] {
    FIRST_A,
    FIRST_B_LOW,
    FIRST_LAMBDA,
    FIRST_ZERO
  } first_t;

  typedef enum logic [2:0] {
    SECOND_ONE,
    SECOND_B_LOW,
    SECOND_B_HIGH,
    SECOND_C,
    SECOND_RECIP
  } second_t;

  typedef struct packed {
    logic    valid;
    first_t  first;
    second_t second;
    logic    sub;
    op_tag_t tag;
  } issue_t;

  // read destinations
  typedef enum logic [2:0] {
    DEST_NONE,
    DEST_A,
    DEST_B,
    DEST_C,
    DEST_INIT_X,
    DEST_INIT_Y,
    DEST_PIVOT,
    DEST_ROUND
  } dest_t;

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_START,
    PHASE_MEAN,
    PHASE_REGULARISE,
    PHASE_PIVOT,
    PHASE_CHAIN,
    PHASE_DRAIN,
    PHASE_RECIP,
    PHASE_STORE,
    PHASE_FACTOR,
    PHASE_FORWARD,
    PHASE_BACK,
    PHASE_ROUND,
    PHASE_DONE,
    PHASE_FAIL
  } phase_t;

  typedef enum logic [1:0] {
    STEP_INIT,
    STEP_TERM,
    STEP_COPY,
    STEP_SCALE
  } step_t;

  phase_t phase;
  phase_t after_drain;
  step_t  step;
  logic [1:0] slot;
  logic [3:0] row;
  logic [3:0] column;
  logic [3:0] term;
  logic [4:0] round_count;
  logic [1:0] start_count;
  logic       stalled;
  logic       stall;
  logic       fresh;
  logic       skip;
  logic       failed;
  logic       pivot_busy;
  logic [4:0] reg_shift;
  logic [4:0] floor_shift;
  logic [3:0] pending;
  logic       recip_start;
  logic       recip_done;
  logic [31:0] recip_value;

  issue_t issue_x;
  issue_t issue_y;
  issue_t issue;
  issue_t next_x;
  issue_t next_y;

  // operand registers
  logic [31:0] operand_a;
  logic [63:0] operand_b;
  logic [31:0] operand_c;
  logic [31:0] init_x;
  logic [31:0] init_y;
  logic [31:0] acc_x;
  logic [31:0] acc_y;
  logic [31:0] low_hold;
  logic [31:0] mean;
  logic [31:0] lambda;
  logic [31:0] pivot_floor;
  logic [7:0]  lambda_exponent;
  logic [7:0]  floor_exponent;
  logic [31:0] pivot;

  // workspace port
  logic        ram_ce;
  logic        ram_we;
  logic [6:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  sram_128x64 u_work (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata)
  );

  // convert window sums as they arrive
  logic        convert_valid;
  logic [31:0] convert_value;
  logic [6:0]  convert_address;
  logic        sum_take;

  assign sum_take = sum_valid && !busy;

  fp_convert #(
    .TAG_WIDTH (7)
  ) u_convert (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (sum_take),
    .in_data   (sum_data),
    .in_tag    (SUM_ADDRESS[7*sum_index +: 7]),
    .out_valid (convert_valid),
    .out_value (convert_value),
    .out_tag   (convert_address)
  );

  // multiply-add unit
  logic [31:0]   issue_first;
  logic [31:0]   issue_second;
  logic          issue_valid;
  logic [13:0]   addend_tag_bits;
  /* verilator lint_off UNUSEDSIGNAL */
  op_tag_t       addend_tag;
  op_tag_t       result_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]   addend;
  logic          result_ready;
  logic [31:0]   result;
  logic [13:0]   result_tag_bits;

  // Every Y issue chains, so its chain bit is not stored but taken from the Y valid bit.
  always_comb begin
    issue = (slot == 2'd0) ? issue_x : issue_y;
    issue.tag.chain = (slot != 2'd0) && issue_y.valid;
  end
  assign issue_valid = issue.valid && (slot == 2'd0 || slot == 2'd1);

  always_comb begin
    case (issue.first)
      FIRST_A:      issue_first = operand_a;
      FIRST_B_LOW:  issue_first = operand_b[31:0];
      FIRST_LAMBDA: issue_first = lambda;
      default:      issue_first = 32'd0;
    endcase
    case (issue.second)
      SECOND_ONE:    issue_second = FP_ONE;
      SECOND_B_LOW:  issue_second = operand_b[31:0];
      SECOND_B_HIGH: issue_second = operand_b[63:32];
      SECOND_C:      issue_second = operand_c;
      default:       issue_second = recip_value;
    endcase
  end

  assign addend_tag = op_tag_t'(addend_tag_bits);
  assign result_tag = op_tag_t'(result_tag_bits);

  // Register the addend one cycle ahead of its use. A chain's previous result arrives in that
  // same cycle, so it is taken straight from the unit's output.
  logic [31:0] acc_x_next;
  logic [31:0] acc_y_next;

  assign acc_x_next = (result_ready && !result_tag.chain) ? result : acc_x;
  assign acc_y_next = (result_ready && result_tag.chain) ? result : acc_y;

  always_ff @(posedge clk) begin
    case (addend_tag.addend)
      ADDEND_INIT: addend <= addend_tag.chain ? init_y : init_x;
      ADDEND_ACC:  addend <= addend_tag.chain ? acc_y_next : acc_x_next;
      default:     addend <= 32'd0;
    endcase
  end

  fp_mul_add #(
    .TAG_WIDTH (14)
  ) u_mul_add (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (issue_valid),
    .in_a       (issue_first),
    .in_b       (issue_second),
    .in_sub     (issue.sub),
    .in_tag     (issue.tag),
    .addend_tag (addend_tag_bits),
    .addend     (addend),
    .out_valid  (result_ready),
    .out_value  (result),
    .out_tag    (result_tag_bits)
  );

  // reciprocal unit

  fp_recip u_recip (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (recip_start),
    .divisor (pivot),
    .done    (recip_done),
    .result  (recip_value)
  );

  // pivot test against the floor
  logic pivot_passes;

  // The constant term's pivot is the jammer power, about 2**14 below the taps' mean diagonal, so
  // the floor applies from column 1 on and column 0 needs only a positive pivot.
  logic pivot_first;

  assign pivot_passes = !pivot[31] && (pivot[30:23] != 8'd0)
                        && (pivot_first || pivot_floor[31] || pivot_floor[30:23] == 8'd0
                            || pivot[30:0] > pivot_floor[30:0]);

  assign recip_start = pivot_busy && pivot_passes;

  // reads of the current step
  // A step takes four cycles. Its reads use up to three slots, the free slots carry queued
  // writes, and its two operations issue in the first two cycles of the next step.
  logic       read_enable;
  logic [6:0] read_address;
  dest_t      read_dest;
  dest_t      read_dest_q;
  logic [2:0] round_slice;

  assign round_slice = round_count[2:0];

  always_comb begin
    read_enable = 1'b0;
    read_address = UNUSED_WORD;
    read_dest = DEST_NONE;
    case (phase)
      PHASE_MEAN: begin
        if (slot == 2'd0) begin
          read_enable = 1'b1;
          read_address = matrix_word(term, term);
          read_dest = DEST_A;
        end
      end
      PHASE_REGULARISE: begin
        if (slot == 2'd2) begin
          read_enable = 1'b1;
          read_address = matrix_word(term, term);
          read_dest = DEST_INIT_X;
        end else if (slot == 2'd3) begin
          read_enable = 1'b1;
          read_address = matrix_word(term + 4'd1, term + 4'd1);
          read_dest = DEST_INIT_Y;
        end
      end
      PHASE_PIVOT: begin
        if (slot == 2'd0) begin
          read_enable = 1'b1;
          read_address = 7'd0;
          read_dest = DEST_PIVOT;
        end
      end
      PHASE_CHAIN: begin
        if (step == STEP_INIT) begin
          if (slot == 2'd2) begin
            read_enable = 1'b1;
            read_address = matrix_word(row, column);
            read_dest = DEST_INIT_X;
          end else if (slot == 2'd3 && row != 4'd8) begin
            read_enable = 1'b1;
            read_address = matrix_word(row + 4'd1, column);
            read_dest = DEST_INIT_Y;
          end
        end else begin
          if (slot == 2'd0) begin
            read_enable = 1'b1;
            read_address = factor_word(column, term);
            read_dest = DEST_A;
          end else if (slot == 2'd1) begin
            read_enable = 1'b1;
            read_address = matrix_word(row, term);
            read_dest = DEST_B;
          end else if (slot == 2'd2 && row != 4'd8) begin
            read_enable = 1'b1;
            read_address = matrix_word(row + 4'd1, term);
            read_dest = DEST_C;
          end
        end
      end
      PHASE_FACTOR: begin
        if (slot == 2'd0) begin
          read_enable = 1'b1;
          read_address = matrix_word(row, column);
          read_dest = DEST_A;
        end else if (slot == 2'd1 && row != 4'd8) begin
          read_enable = 1'b1;
          read_address = matrix_word(row + 4'd1, column);
          read_dest = DEST_B;
        end
      end
      PHASE_FORWARD: begin
        if (step == STEP_INIT) begin
          if (slot == 2'd2) begin
            read_enable = 1'b1;
            read_address = RHS_REAL_BASE + {3'd0, row};
            read_dest = DEST_INIT_X;
          end else if (slot == 2'd3) begin
            read_enable = 1'b1;
            read_address = RHS_IMAG_BASE + {3'd0, row};
            read_dest = DEST_INIT_Y;
          end
        end else if (step == STEP_TERM) begin
          if (slot == 2'd0) begin
            read_enable = 1'b1;
            read_address = factor_word(row, term);
            read_dest = DEST_A;
          end else if (slot == 2'd1) begin
            read_enable = 1'b1;
            read_address = VECTOR_BASE + {3'd0, term};
            read_dest = DEST_B;
          end
        end
      end
      PHASE_BACK: begin
        if (slot == 2'd0) begin
          read_enable = 1'b1;
          read_address = (step == STEP_SCALE) ? RECIP_BASE + {3'd0, row} : factor_word(term, row);
          read_dest = DEST_A;
        end else if (slot == 2'd1) begin
          read_enable = 1'b1;
          read_address = VECTOR_BASE + ((step == STEP_SCALE) ? {3'd0, row} : {3'd0, term});
          read_dest = DEST_B;
        end
      end
      PHASE_ROUND: begin
        if (round_count < 5'd16) begin
          read_enable = 1'b1;
          read_address = VECTOR_BASE + 7'd1 + {4'd0, round_slice};
          read_dest = DEST_ROUND;
        end
      end
      default: begin
      end
    endcase
    if (stall) begin
      read_enable = 1'b0;
      read_dest = DEST_NONE;
    end
  end

  // a step that reads the result of the previous chain waits for its write
  assign fresh = (phase == PHASE_FORWARD && step == STEP_TERM && term == row - 4'd1)
                 || (phase == PHASE_BACK && step == STEP_TERM && term == row + 4'd1);
  assign stall = (slot == 2'd0) ? (fresh && pending != 4'd0) : stalled;

  always_ff @(posedge clk) begin
    if (slot == 2'd0) begin
      stalled <= fresh && pending != 4'd0;
    end
  end

  // capture read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_dest_q <= DEST_NONE;
    end else begin
      read_dest_q <= read_dest;
    end
  end

  logic operand_a_clk;
  logic operand_b_clk;
  logic operand_c_clk;
  logic init_x_clk;
  logic init_y_clk;

  // operand A gate
  clock_gate u_operand_a_gate (
    .clk     (clk),
    .enable  (read_dest_q == DEST_A),
    .scan_en (scan_en),
    .gclk    (operand_a_clk)
  );

  // operand B gate
  clock_gate u_operand_b_gate (
    .clk     (clk),
    .enable  (read_dest_q == DEST_B),
    .scan_en (scan_en),
    .gclk    (operand_b_clk)
  );

  // operand C gate
  clock_gate u_operand_c_gate (
    .clk     (clk),
    .enable  (read_dest_q == DEST_C),
    .scan_en (scan_en),
    .gclk    (operand_c_clk)
  );

  // initial X gate
  clock_gate u_init_x_gate (
    .clk     (clk),
    .enable  (read_dest_q == DEST_INIT_X),
    .scan_en (scan_en),
    .gclk    (init_x_clk)
  );

  // initial Y gate
  clock_gate u_init_y_gate (
    .clk     (clk),
    .enable  (read_dest_q == DEST_INIT_Y),
    .scan_en (scan_en),
    .gclk    (init_y_clk)
  );

  always_ff @(posedge operand_a_clk) begin
    operand_a <= ram_rdata[31:0];
  end

  always_ff @(posedge operand_b_clk) begin
    operand_b <= ram_rdata;
  end

  always_ff @(posedge operand_c_clk) begin
    operand_c <= ram_rdata[31:0];
  end

  always_ff @(posedge init_x_clk) begin
    init_x <= ram_rdata[31:0];
  end

  always_ff @(posedge init_y_clk) begin
    init_y <= ram_rdata[31:0];
  end

  // operations of the current step, issued in the next one
  function automatic issue_t make_issue(input first_t first, input second_t second, input logic sub,
                                        input logic chain, input addend_t source, input action_t action,
                                        input capture_t capture, input logic [6:0] address);
    issue_t value;
    value.valid = 1'b1;
    value.first = first;
    value.second = second;
    value.sub = sub;
    value.tag.chain = chain;
    value.tag.addend = source;
    value.tag.action = action;
    value.tag.capture = capture;
    value.tag.address = address;
    return value;
  endfunction

  logic    last_term;
  addend_t chain_addend;

  assign last_term = (phase == PHASE_CHAIN) ? (term == column - 4'd1)
                   : (phase == PHASE_FORWARD) ? (term == row - 4'd1)
                   : (term == row + 4'd1);
  // Icarus takes a choice between two enum constants as a plain vector, so every such
  // choice is cast back to its enum type.
  assign chain_addend = addend_t'((term == 4'd0) ? ADDEND_INIT : ADDEND_ACC);

  always_comb begin
    next_x = '0;
    next_y = '0;
    case (phase)
      PHASE_MEAN: begin
        next_x = make_issue(FIRST_A, SECOND_ONE, 1'b0, 1'b0,
                            addend_t'((term == 4'd1) ? ADDEND_ZERO : ADDEND_ACC), ACTION_NONE,
                            capture_t'((term == 4'd8) ? CAPTURE_MEAN : CAPTURE_NONE), UNUSED_WORD);
      end
      PHASE_REGULARISE: begin
        next_x = make_issue(FIRST_LAMBDA, SECOND_ONE, 1'b0, 1'b0, ADDEND_INIT, ACTION_WRITE,
                            CAPTURE_NONE, matrix_word(term, term));
        next_y = make_issue(FIRST_LAMBDA, SECOND_ONE, 1'b0, 1'b1, ADDEND_INIT, ACTION_WRITE,
                            CAPTURE_NONE, matrix_word(term + 4'd1, term + 4'd1));
      end
      PHASE_CHAIN: begin
        if (step == STEP_TERM) begin
          next_x = make_issue(FIRST_A, SECOND_B_LOW, 1'b1, 1'b0, chain_addend,
                              action_t'(last_term ? ACTION_WRITE : ACTION_NONE),
                              capture_t'((last_term && row == column) ? CAPTURE_PIVOT : CAPTURE_NONE),
                              matrix_word(row, column));
          if (row != 4'd8) begin
            next_y = make_issue(FIRST_A, SECOND_C, 1'b1, 1'b1, chain_addend,
                                action_t'(last_term ? ACTION_WRITE : ACTION_NONE), CAPTURE_NONE,
                                matrix_word(row + 4'd1, column));
          end
        end
      end
      PHASE_FACTOR: begin
        next_x = make_issue(FIRST_A, SECOND_RECIP, 1'b0, 1'b0, ADDEND_ZERO, ACTION_WRITE,
                            CAPTURE_NONE, factor_word(row, column));
        if (row != 4'd8) begin
          next_y = make_issue(FIRST_B_LOW, SECOND_RECIP, 1'b0, 1'b1, ADDEND_ZERO, ACTION_WRITE,
                              CAPTURE_NONE, factor_word(row + 4'd1, column));
        end
      end
      PHASE_FORWARD: begin
        if (step == STEP_COPY) begin
          next_x = make_issue(FIRST_ZERO, SECOND_ONE, 1'b0, 1'b0, ADDEND_INIT, ACTION_LOW,
                              CAPTURE_NONE, VECTOR_BASE);
          next_y = make_issue(FIRST_ZERO, SECOND_ONE, 1'b0, 1'b1, ADDEND_INIT, ACTION_PAIR,
                              CAPTURE_NONE, VECTOR_BASE);
        end else if (step == STEP_TERM) begin
          next_x = make_issue(FIRST_A, SECOND_B_LOW, 1'b1, 1'b0, chain_addend,
                              action_t'(last_term ? ACTION_LOW : ACTION_NONE), CAPTURE_NONE,
                              VECTOR_BASE + {3'd0, row});
          next_y = make_issue(FIRST_A, SECOND_B_HIGH, 1'b1, 1'b1, chain_addend,
                              action_t'(last_term ? ACTION_PAIR : ACTION_NONE), CAPTURE_NONE,
                              VECTOR_BASE + {3'd0, row});
        end
      end
      PHASE_BACK: begin
        if (step == STEP_SCALE) begin
          next_x = make_issue(FIRST_A, SECOND_B_LOW, 1'b0, 1'b0, ADDEND_ZERO,
                              action_t'((row == 4'd8) ? ACTION_LOW : ACTION_NONE), CAPTURE_NONE,
                              VECTOR_BASE + {3'd0, row});
          next_y = make_issue(FIRST_A, SECOND_B_HIGH, 1'b0, 1'b1, ADDEND_ZERO,
                              action_t'((row == 4'd8) ? ACTION_PAIR : ACTION_NONE), CAPTURE_NONE,
                              VECTOR_BASE + {3'd0, row});
        end else begin
          next_x = make_issue(FIRST_A, SECOND_B_LOW, 1'b1, 1'b0, ADDEND_ACC,
                              action_t'(last_term ? ACTION_LOW : ACTION_NONE), CAPTURE_NONE,
                              VECTOR_BASE + {3'd0, row});
          next_y = make_issue(FIRST_A, SECOND_B_HIGH, 1'b1, 1'b1, ADDEND_ACC,
                              action_t'(last_term ? ACTION_PAIR : ACTION_NONE), CAPTURE_NONE,
                              VECTOR_BASE + {3'd0, row});
        end
      end
      default: begin
      end
    endcase
    next_y.tag.chain = 1'b0;
  end

  logic issue_clk;

  // load issues once a step
  clock_gate u_issue_gate (
    .clk     (clk),
    .enable  (slot == 2'd3 || !rst_n),
    .scan_en (scan_en),
    .gclk    (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (!rst_n) begin
      issue_x <= '0;
      issue_y <= '0;
    end else begin
      issue_x <= stall ? '0 : next_x;
      issue_y <= stall ? '0 : next_y;
    end
  end

  // count results still to be written or captured
  logic       counted_issue;
  logic       capture_only;
  logic       queue_pop;

  assign counted_issue = issue_valid && (issue.tag.action == ACTION_WRITE || issue.tag.action == ACTION_PAIR
                                         || issue.tag.capture == CAPTURE_MEAN);
  assign capture_only = result_ready && result_tag.capture == CAPTURE_MEAN;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending + {3'd0, counted_issue} - {3'd0, queue_pop} - {3'd0, capture_only};
    end
  end

  // keep results
  logic acc_x_clk;
  logic acc_y_clk;
  logic low_hold_clk;

  // X accumulator gate
  clock_gate u_acc_x_gate (
    .clk     (clk),
    .enable  (result_ready && !result_tag.chain),
    .scan_en (scan_en),
    .gclk    (acc_x_clk)
  );

  // Y accumulator gate
  clock_gate u_acc_y_gate (
    .clk     (clk),
    .enable  (result_ready && result_tag.chain),
    .scan_en (scan_en),
    .gclk    (acc_y_clk)
  );

  // low half gate
  clock_gate u_low_hold_gate (
    .clk     (clk),
    .enable  (result_ready && result_tag.action == ACTION_LOW),
    .scan_en (scan_en),
    .gclk    (low_hold_clk)
  );

  always_ff @(posedge acc_x_clk) begin
    acc_x <= result;
  end

  always_ff @(posedge acc_y_clk) begin
    acc_y <= result;
  end

  always_ff @(posedge low_hold_clk) begin
    low_hold <= result;
  end

  // write queue of two entries
  logic        queue_push;
  logic [70:0] queue_entry;
  logic [70:0] queue_head;
  logic [70:0] queue_tail;
  logic [1:0]  queue_count;
  logic        port_free;
  logic        direct_write;

  assign queue_push = result_ready && (result_tag.action == ACTION_WRITE || result_tag.action == ACTION_PAIR);
  assign queue_entry = (result_tag.action == ACTION_PAIR) ? {result_tag.address, result, low_hold}
                                                          : {result_tag.address, 32'd0, result};
  assign direct_write = convert_valid || phase == PHASE_STORE;
  assign port_free = !read_enable && !direct_write;
  assign queue_pop = port_free && queue_count != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  logic queue_clk;

  // write queue gate
  clock_gate u_queue_gate (
    .clk     (clk),
    .enable  (queue_push || queue_pop),
    .scan_en (scan_en),
    .gclk    (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (queue_pop) begin
      queue_head <= queue_tail;
      if (queue_push) begin
        if (queue_count == 2'd2) begin
          queue_tail <= queue_entry;
        end else begin
          queue_head <= queue_entry;
        end
      end
    end else begin
      if (queue_count == 2'd0) begin
        queue_head <= queue_entry;
      end else begin
        queue_tail <= queue_entry;
      end
    end
  end

  always_comb begin
    ram_ce = read_enable || direct_write || queue_pop;
    ram_we = !read_enable;
    ram_addr = read_address;
    ram_wdata = queue_head[63:0];
    if (convert_valid) begin
      ram_addr = convert_address;
      ram_wdata = {32'd0, convert_value};
    end else if (phase == PHASE_STORE) begin
      ram_addr = RECIP_BASE + {3'd0, column};
      ram_wdata = {32'd0, recip_value};
    end else if (queue_pop) begin
      ram_addr = queue_head[70:64];
    end
  end

  // scale the mean for regularisation and floor
  logic mean_clk;

  // mean capture gate
  clock_gate u_mean_gate (
    .clk     (clk),
    .enable  (result_ready && result_tag.capture == CAPTURE_MEAN),
    .scan_en (scan_en),
    .gclk    (mean_clk)
  );

  always_ff @(posedge mean_clk) begin
    mean <= scale_down(result, 6'd3);
  end

  always_ff @(posedge clk) begin
    lambda_exponent <= scaled_exponent(mean, {1'b0, reg_shift});
    floor_exponent <= scaled_exponent(mean, {1'b0, floor_shift});
  end

  // scaled copies share the fraction of the mean
  assign lambda = (lambda_exponent == 8'd0) ? 32'd0 : {mean[31], lambda_exponent, mean[22:0]};
  assign pivot_floor = (floor_exponent == 8'd0) ? 32'd0 : {mean[31], floor_exponent, mean[22:0]};

  // capture the pivot
  logic pivot_clk;

  // pivot capture gate
  clock_gate u_pivot_gate (
    .clk     (clk),
    .enable  ((result_ready && result_tag.capture == CAPTURE_PIVOT) || read_dest_q == DEST_PIVOT),
    .scan_en (scan_en),
    .gclk    (pivot_clk)
  );

  // The kind of capture gives the column: the PHASE_PIVOT read is the column-0 pivot, and a chain
  // capture is the pivot of column 1 to 8. The column counter is not used here, since it is
  // cleared only at the end of PHASE_PIVOT and still holds the previous solve's column at that read.
  always_ff @(posedge pivot_clk) begin
    if (result_ready && result_tag.capture == CAPTURE_PIVOT) begin
      pivot <= result;
      pivot_first <= 1'b0;
    end else begin
      pivot <= ram_rdata[31:0];
      pivot_first <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || phase == PHASE_START) begin
      pivot_busy <= 1'b0;
      failed <= 1'b0;
    end else if ((result_ready && result_tag.capture == CAPTURE_PIVOT) || read_dest_q == DEST_PIVOT) begin
      pivot_busy <= 1'b1;
    end else if (pivot_busy) begin
      pivot_busy <= 1'b0;
      failed <= failed || !pivot_passes;
    end
  end

  // rounding, a scan of the exponents and then a conversion
  logic        round_clear;
  logic        round_second;
  logic        round_second_q;
  logic [4:0]  round_shift;
  logic [31:0] round_coefficient;
  logic [2:0]  bank_slice;
  logic [2:0]  bank_slice_q;
  logic        bank_write;

  assign round_clear = phase == PHASE_START;
  assign round_second = round_count[3];

  always_ff @(posedge clk) begin
    round_second_q <= round_second;
    bank_slice <= round_slice;
    bank_slice_q <= bank_slice;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write <= 1'b0;
    end else begin
      bank_write <= read_dest_q == DEST_ROUND && round_second_q;
    end
  end

  coef_round u_round (
    .clk           (clk),
    .scan_en       (scan_en),
    .clear         (round_clear),
    .scan_valid    (read_dest_q == DEST_ROUND && !round_second_q),
    .convert_valid (read_dest_q == DEST_ROUND && round_second_q),
    .value         (ram_rdata),
    .shift         (round_shift),
    .coefficient   (round_coefficient)
  );

  // result bank, one clock gate for each coefficient
  logic [7:0] slice_gclk;

  for (genvar slice = 0; slice < 8; slice++) begin : g_bank
    clock_gate u_gate (
      .clk     (clk),
      .enable  (bank_write && bank_slice_q == 3'(slice)),
      .scan_en (scan_en),
      .gclk    (slice_gclk[slice])
    );

    logic [31:0] coefficient;

    always_ff @(posedge slice_gclk[slice]) begin
      coefficient <= round_coefficient;
    end

    assign result_bank[32 * slice +: 32] = coefficient;
  end

  logic [4:0] bank_shift;

  always_ff @(posedge slice_gclk[7]) begin
    bank_shift <= round_shift;
  end

  assign result_bank[BANK_WIDTH-1:256] = bank_shift;

  // count finished solves
  logic count_clk;

  // solve counter gate
  clock_gate u_count_gate (
    .clk     (clk),
    .enable  (phase == PHASE_DONE || phase == PHASE_FAIL || !rst_n),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      solves_ok <= '0;
      solves_failed <= '0;
    end else if (phase == PHASE_DONE) begin
      solves_ok <= solves_ok + 16'd1;
    end else if (pending == 4'd0 && queue_count == 2'd0) begin
      solves_failed <= solves_failed + 16'd1;
    end
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      after_drain <= PHASE_IDLE;
      step <= STEP_INIT;
      slot <= '0;
      row <= '0;
      column <= '0;
      term <= '0;
      round_count <= '0;
      start_count <= '0;
      skip <= 1'b0;
      busy <= 1'b0;
      result_valid <= 1'b0;
      solve_failed_event <= 1'b0;
      reg_shift <= '0;
      floor_shift <= '0;
    end else begin
      result_valid <= 1'b0;
      solve_failed_event <= 1'b0;
      slot <= slot + 2'd1;

      // drop a window whose sums arrived during a solve
      if (window_done) begin
        skip <= 1'b0;
      end else if (sum_valid && busy) begin
        skip <= 1'b1;
      end

      case (phase)
        PHASE_IDLE: begin
          if (window_done && !skip) begin
            busy <= 1'b1;
            phase <= PHASE_START;
            start_count <= '0;
            reg_shift <= cfg.reg_shift;
            floor_shift <= cfg.floor_shift;
          end
        end

        PHASE_START: begin
          start_count <= start_count + 2'd1;
          if (start_count == 2'd3) begin
            phase <= PHASE_MEAN;
            slot <= '0;
            term <= 4'd1;
          end
        end

        PHASE_MEAN: begin
          if (slot == 2'd3) begin
            if (term == 4'd8) begin
              phase <= PHASE_DRAIN;
              after_drain <= PHASE_REGULARISE;
              term <= 4'd1;
            end else begin
              term <= term + 4'd1;
            end
          end
        end

        PHASE_REGULARISE: begin
          if (slot == 2'd3) begin
            if (term == 4'd7) begin
              phase <= PHASE_DRAIN;
              after_drain <= PHASE_PIVOT;
            end else begin
              term <= term + 4'd2;
            end
          end
        end

        PHASE_PIVOT: begin
          if (slot == 2'd3) begin
            phase <= PHASE_DRAIN;
            after_drain <= PHASE_RECIP;
            column <= '0;
          end
        end

        PHASE_CHAIN: begin
          if (slot == 2'd3) begin
            if (step == STEP_INIT) begin
              step <= STEP_TERM;
              term <= '0;
            end else if (last_term) begin
              if (row < 4'd7) begin
                row <= row + 4'd2;
                step <= STEP_INIT;
              end else begin
                phase <= PHASE_DRAIN;
                after_drain <= PHASE_RECIP;
              end
            end else begin
              term <= term + 4'd1;
            end
          end
        end

        PHASE_DRAIN: begin
          if (slot == 2'd3 && pending == 4'd0 && queue_count == 2'd0) begin
            phase <= after_drain;
            slot <= '0;
            round_count <= '0;
          end
        end

        PHASE_RECIP: begin
          if (!pivot_busy && failed) begin
            phase <= PHASE_FAIL;
          end else if (!pivot_busy && recip_done) begin
            phase <= PHASE_STORE;
          end
        end

        PHASE_STORE: begin
          slot <= '0;
          if (column == 4'd8) begin
            phase <= PHASE_FORWARD;
            step <= STEP_INIT;
            row <= '0;
          end else begin
            phase <= PHASE_FACTOR;
            row <= column + 4'd1;
          end
        end

        PHASE_FACTOR: begin
          if (slot == 2'd3) begin
            if (row < 4'd7) begin
              row <= row + 4'd2;
            end else begin
              phase <= PHASE_DRAIN;
              after_drain <= PHASE_CHAIN;
              step <= STEP_INIT;
              column <= column + 4'd1;
              row <= column + 4'd1;
            end
          end
        end

        PHASE_FORWARD: begin
          if (slot == 2'd3 && !stall) begin
            if (step == STEP_INIT) begin
              step <= step_t'((row == 4'd0) ? STEP_COPY : STEP_TERM);
              term <= '0;
            end else if (step == STEP_COPY || last_term) begin
              if (row == 4'd8) begin
                phase <= PHASE_DRAIN;
                after_drain <= PHASE_BACK;
                step <= STEP_SCALE;
              end else begin
                row <= row + 4'd1;
                step <= STEP_INIT;
              end
            end else begin
              term <= term + 4'd1;
            end
          end
        end

        PHASE_BACK: begin
          if (slot == 2'd3 && !stall) begin
            if (step == STEP_SCALE) begin
              if (row == 4'd8) begin
                row <= 4'd7;
              end else begin
                step <= STEP_TERM;
                term <= 4'd8;
              end
            end else if (last_term) begin
              if (row == 4'd1) begin
                phase <= PHASE_DRAIN;
                after_drain <= PHASE_ROUND;
              end else begin
                row <= row - 4'd1;
                step <= STEP_SCALE;
              end
            end else begin
              term <= term - 4'd1;
            end
          end
        end

        PHASE_ROUND: begin
          round_count <= round_count + 5'd1;
          if (round_count == 5'd19) begin
            phase <= PHASE_DONE;
          end
        end

        PHASE_DONE: begin
          result_valid <= 1'b1;
          busy <= 1'b0;
          phase <= PHASE_IDLE;
        end

        PHASE_FAIL: begin
          if (pending == 4'd0 && queue_count == 2'd0) begin
            solve_failed_event <= 1'b1;
            busy <= 1'b0;
            phase <= PHASE_IDLE;
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

endmodule
