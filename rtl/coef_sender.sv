// Coefficient sender
module coef_sender
  import tlc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic result_valid,
  input  logic [BANK_WIDTH-1:0] result_bank,
  input  logic subblock_close,
  input  logic smp_in_reset,
  output logic coef_req,
  output logic [BANK_WIDTH-1:0] coef_bank,
  input  logic coef_ack,
  output logic [15:0] solve_cycles_max
);

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_REQUEST,
    SEND_RELEASE
  } send_t;

  send_t state;
  logic  waiting;
  logic  ack;
  logic  load;
  logic  stale;
  logic  fresh;

  // synchronise the acknowledge
  sync_2ff #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (coef_ack),
    .q     (ack)
  );

  // drop results of windows from before a sample path reset
  // A solve that was running when the sample path reset began still ends, on a window of words
  // from before the reset. Its result is dropped until the first sub-block after the restart closes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale <= 1'b0;
    end else if (smp_in_reset) begin
      stale <= 1'b1;
    end else if (subblock_close) begin
      stale <= 1'b0;
    end
  end

  assign fresh = result_valid && !stale;

  // start a transfer once the previous one has finished
  assign load = state == SEND_IDLE && !ack && !smp_in_reset && (fresh || waiting);

  // Load the bank through three gates of at most 87 registers each. One gate on all 261 took two
  // builder levels below it and set the latest clk_est arrival of the tree.
  localparam int BANK_PARTS = 3;
  localparam int PART_WIDTH = (BANK_WIDTH + BANK_PARTS - 1) / BANK_PARTS;

  logic [BANK_PARTS-1:0] bank_clk;

  for (genvar part = 0; part < BANK_PARTS; part++) begin : g_bank
    localparam int LOW = part * PART_WIDTH;
    localparam int HIGH = (LOW + PART_WIDTH < BANK_WIDTH ? LOW + PART_WIDTH : BANK_WIDTH) - 1;

    // coefficient bank gate
    clock_gate u_bank_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (bank_clk[part])
    );

    always_ff @(posedge bank_clk[part]) begin
      coef_bank[HIGH:LOW] <= result_bank[HIGH:LOW];
    end
  end

  // four-phase handshake on levels
  always_ff @(posedge clk) begin
    if (!rst_n || smp_in_reset) begin
      state <= SEND_IDLE;
      coef_req <= 1'b0;
      waiting <= 1'b0;
    end else begin
      case (state)
        SEND_IDLE: begin
          if (load) begin
            state <= SEND_REQUEST;
            coef_req <= 1'b1;
            waiting <= 1'b0;
          end
        end
        SEND_REQUEST: begin
          if (fresh) begin
            waiting <= 1'b1;
          end
          if (ack) begin
            state <= SEND_RELEASE;
            coef_req <= 1'b0;
          end
        end
        default: begin
          if (fresh) begin
            waiting <= 1'b1;
          end
          if (!ack) begin
            state <= SEND_IDLE;
          end
        end
      endcase
    end
  end

  // measure sub-block close to acknowledge
  logic [15:0] count;
  logic        counting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      counting <= 1'b0;
    end else begin
      if (subblock_close) begin
        count <= 16'd1;
        counting <= 1'b1;
      end else if (counting && count != 16'hFFFF) begin
        count <= count + 16'd1;
      end
      if (state == SEND_REQUEST && ack && counting && !subblock_close) begin
        counting <= 1'b0;
      end
    end
  end

  // keep the longest measurement
  logic maximum_clk;

  // longest solve gate
  clock_gate u_maximum_gate (
    .clk     (clk),
    .enable  ((state == SEND_REQUEST && ack && counting && !subblock_close) || !rst_n),
    .scan_en (scan_en),
    .gclk    (maximum_clk)
  );

  always_ff @(posedge maximum_clk) begin
    if (!rst_n) begin
      solve_cycles_max <= '0;
    end else if (count > solve_cycles_max) begin
      solve_cycles_max <= count;
    end
  end

endmodule
