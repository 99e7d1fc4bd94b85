// Window unit
module window_unit
  import tlc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic restart,
  input  logic start,
  input  logic [SUM_WIDTH-1:0] hold_value,
  output logic [5:0] hold_index,
  output logic sum_valid,
  output logic [5:0] sum_index,
  output logic [WINDOW_WIDTH-1:0] sum_data,
  output logic window_done
);

  // two steps per sum, then three steps to drain the last write
  localparam int LAST_STEP = 2 * SUMS + 2;

  logic busy;
  logic [7:0] step;
  logic [2:0] slot;
  logic ring_full;
  logic window_valid;

  logic read_step;
  logic ring_write;
  logic window_write;
  logic [5:0] read_index;
  logic [5:0] write_index;

  logic ring_a_ce;
  logic ring_b_ce;
  logic [7:0] ring_addr;
  logic [63:0] ring_wdata;
  logic [63:0] ring_a_rdata;
  logic [63:0] ring_b_rdata;
  logic sums_ce;
  logic [6:0] sums_addr;
  logic [63:0] sums_wdata;
  logic [63:0] sums_rdata;

  logic signed [SUM_WIDTH-1:0] oldest;
  logic signed [WINDOW_WIDTH-1:0] window;
  logic signed [SUM_WIDTH-1:0] fresh;
  logic [SUM_WIDTH-2:0] fresh_low;
  logic signed [WINDOW_WIDTH-1:0] result;
  logic signed [WINDOW_WIDTH-1:0] oldest_term;
  logic signed [WINDOW_WIDTH-1:0] window_term;
  logic signed [WINDOW_WIDTH-1:0] fresh_term;

  // step through the sums of one sub-block
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      busy <= 1'b0;
      step <= '0;
      slot <= '0;
      ring_full <= 1'b0;
      window_valid <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      if (step == 8'(LAST_STEP)) begin
        busy <= 1'b0;
        slot <= slot + 3'd1;
        window_valid <= 1'b1;
        if (slot == 3'(WINDOW_SUBBLOCKS - 1)) begin
          ring_full <= 1'b1;
        end
      end else begin
        step <= step + 8'd1;
      end
    end
  end

  // decode the step
  assign read_step = busy && !step[0] && (step < 8'(2 * SUMS));
  assign ring_write = busy && step[0] && (step < 8'(2 * SUMS));
  assign window_write = busy && step[0] && (step >= 8'd3) && (step < 8'(2 * SUMS + 2));
  assign read_index = step[6:1];
  assign write_index = step[6:1] - 6'd1;

  // read the new sum from the hold register
  assign hold_index = read_index;

  // ring slot of the oldest sub-block
  assign ring_addr = {slot[1:0], read_index};
  assign ring_a_ce = ((read_step && ring_full) || ring_write) && !slot[2];
  assign ring_b_ce = ((read_step && ring_full) || ring_write) && slot[2];

  // The ring is written from the copy of the new sum taken in the read step, which keeps the
  // hold register's read mux off the SRAM data pins.
  assign ring_wdata[SUM_WIDTH-1:0] = fresh;

  // Give each sign-extension bit of the ring word its own flop, because synthesis would merge
  // identical copies into one flop loading every upper data pin of both SRAMs.
  for (genvar bit_index = SUM_WIDTH; bit_index < 64; bit_index++) begin : g_sign
    logic sign_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      sign_copy <= hold_value[SUM_WIDTH-1];
    end

    assign ring_wdata[bit_index] = sign_copy;
  end

  sram_256x64 u_ring_a (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ring_a_ce),
    .we      (ring_write),
    .addr    (ring_addr),
    .wdata   (ring_wdata),
    .rdata   (ring_a_rdata)
  );

  sram_256x64 u_ring_b (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ring_b_ce),
    .we      (ring_write),
    .addr    (ring_addr),
    .wdata   (ring_wdata),
    .rdata   (ring_b_rdata)
  );

  // window sums
  assign sums_ce = (read_step && window_valid) || window_write;
  assign sums_addr = {1'b0, window_write ? write_index : read_index};
  assign sums_wdata = 64'(result);

  sram_128x64 u_sums (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sums_ce),
    .we      (window_write),
    .addr    (sums_addr),
    .wdata   (sums_wdata),
    .rdata   (sums_rdata)
  );

  // capture the read data and the new sum
  always_ff @(posedge clk) begin
    oldest <= slot[2] ? ring_b_rdata[SUM_WIDTH-1:0] : ring_a_rdata[SUM_WIDTH-1:0];
    window <= sums_rdata[WINDOW_WIDTH-1:0];
    fresh_low <= hold_value[SUM_WIDTH-2:0];
  end

  // add the new sub-block and drop the oldest
  assign window_term = window_valid ? window : '0;
  assign oldest_term = ring_full ? WINDOW_WIDTH'(oldest) : '0;
  assign fresh = {ring_wdata[SUM_WIDTH], fresh_low};
  assign fresh_term = WINDOW_WIDTH'(fresh);

  always_ff @(posedge clk) begin
    result <= window_term + fresh_term - oldest_term;
  end

  // pass each sum to the solver as it is written
  assign sum_valid = window_write;
  assign sum_index = write_index;
  assign sum_data = result;
  assign window_done = busy && (step == 8'(LAST_STEP));

endmodule
