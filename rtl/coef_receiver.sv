// Coefficient receiver
module coef_receiver
  import tlc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic est_in_reset,
  input  logic slot_strobe,
  input  logic coef_req,
  input  logic [BANK_WIDTH-1:0] coef_bank,
  output logic coef_ack,
  output logic [BANK_WIDTH-1:0] active_bank,
  output logic [15:0] coef_sets,
  output logic coef_event
);

  logic request;
  logic request_seen;
  logic armed;
  logic take;

  // synchronise the request
  // The synchroniser keeps sampling through reset, and the last request seen resets high, so a
  // request that is still high from before a reset of this domain is not taken as a new one.
  sync_2ff #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (coef_req),
    .q     (request)
  );

  // take a new bank between two slots after a rising request
  assign take = armed && slot_strobe && !est_in_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b1;
      armed <= 1'b0;
      coef_ack <= 1'b0;
      coef_event <= 1'b0;
    end else begin
      request_seen <= request;
      coef_event <= take;
      if (est_in_reset) begin
        armed <= 1'b0;
        coef_ack <= 1'b0;
      end else if (take) begin
        armed <= 1'b0;
        coef_ack <= 1'b1;
      end else if (request && !request_seen) begin
        armed <= 1'b1;
      end else if (!request) begin
        coef_ack <= 1'b0;
      end
    end
  end

  // active bank behind two clock gates, cleared by reset
  logic low_gclk;
  logic high_gclk;
  logic bank_enable;

  assign bank_enable = take || !rst_n;

  clock_gate u_low_gate (
    .clk     (clk),
    .enable  (bank_enable),
    .scan_en (scan_en),
    .gclk    (low_gclk)
  );

  clock_gate u_high_gate (
    .clk     (clk),
    .enable  (bank_enable),
    .scan_en (scan_en),
    .gclk    (high_gclk)
  );

  logic [127:0] bank_low;
  logic [BANK_WIDTH-129:0] bank_high;

  // the gates open only to take a bank or to clear it
  always_ff @(posedge low_gclk) begin
    bank_low <= rst_n ? coef_bank[127:0] : '0;
  end

  always_ff @(posedge high_gclk) begin
    bank_high <= rst_n ? coef_bank[BANK_WIDTH-1:128] : '0;
  end

  assign active_bank = {bank_high, bank_low};

  // count the banks taken
  // The count shares the low gate, which opens on exactly the cycles in which the count changes.
  always_ff @(posedge low_gclk) begin
    if (!rst_n) begin
      coef_sets <= '0;
    end else begin
      coef_sets <= coef_sets + 16'd1;
    end
  end

endmodule
