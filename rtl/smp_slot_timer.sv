// Sample path slot timer
module smp_slot_timer (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [31:0] rx_in_tdata,
  input  logic rx_in_tvalid,
  input  logic [31:0] tx_ref_tdata,
  input  logic tx_ref_tvalid,
  input  logic in_flight,
  output logic slot_strobe,
  output logic running,
  output logic [3:0] slot_phase,
  output logic [3:0] phase_next,
  output logic [31:0] receive_sample,
  output logic receive_valid,
  output logic [31:0] transmit_sample,
  output logic [31:0] rx_samples,
  output logic [15:0] rx_drops,
  output logic rx_drop_event
);

  logic [31:0] rx_data_port;
  logic rx_valid_port;
  logic [31:0] tx_data_port;
  logic tx_valid_port;

  logic [1:0] spacing;
  logic accept;
  logic drop;
  logic busy;
  logic start;

  logic [31:0] pending_data;
  logic pending_valid;
  logic [31:0] tx_latest;
  logic tx_fresh;

  logic slot_clk;
  logic pending_clk;
  logic latest_clk;

  // Port registers
  always_ff @(posedge clk) begin
    rx_data_port <= rx_in_tdata;
    tx_data_port <= tx_ref_tdata;
    if (!rst_n) begin
      rx_valid_port <= 1'b0;
      tx_valid_port <= 1'b0;
    end else begin
      rx_valid_port <= rx_in_tvalid;
      tx_valid_port <= tx_ref_tvalid;
    end
  end

  // Accept or drop by spacing
  assign accept = rx_valid_port && spacing == 2'd3;
  assign drop = rx_valid_port && spacing != 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing <= 2'd3;
    end else if (accept) begin
      spacing <= 2'd0;
    end else if (spacing != 2'd3) begin
      spacing <= spacing + 2'd1;
    end
  end

  // A sample that finds the pipeline empty starts a slot at once. This cuts
  // the slot in progress short, which only disturbs slots without a sample.
  // A slot is never cut to one cycle, because the envelope squarer needs two.
  assign busy = in_flight || receive_valid || pending_valid;
  assign start = accept && !busy && !slot_phase[0];
  assign slot_strobe = slot_phase[3] || start;

  // Run from the first sample on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end
  end

  // Count the phase within a slot, one-hot
  // Every time-shared multiplier selects its operands by phase, so no
  // decode sits in those paths.
  always_comb begin
    if (slot_strobe) begin
      phase_next = 4'b0001;
    end else begin
      phase_next = {slot_phase[2:0], slot_phase[3]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_phase <= '0;
    end else begin
      slot_phase <= phase_next;
    end
  end

  // Hold an early sample until its slot
  clock_gate u_pending_gate (
    .clk     (clk),
    .enable  ((accept && !slot_strobe) || !rst_n),
    .scan_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_data <= rx_data_port;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (slot_strobe) begin
      pending_valid <= 1'b0;
    end else if (accept) begin
      pending_valid <= 1'b1;
    end
  end

  // Keep the newest transmit sample
  clock_gate u_latest_gate (
    .clk     (clk),
    .enable  (tx_valid_port || !rst_n),
    .scan_en (scan_en),
    .gclk    (latest_clk)
  );

  always_ff @(posedge latest_clk) begin
    tx_latest <= tx_data_port;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_fresh <= 1'b0;
    end else if (slot_strobe) begin
      tx_fresh <= 1'b0;
    end else if (tx_valid_port) begin
      tx_fresh <= 1'b1;
    end
  end

  // Load the slot registers
  clock_gate u_slot_gate (
    .clk     (clk),
    .enable  (slot_strobe || !rst_n),
    .scan_en (scan_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      receive_sample <= '0;
      receive_valid <= 1'b0;
      transmit_sample <= '0;
    end else begin
      if (accept) begin
        receive_sample <= rx_data_port;
      end else if (pending_valid) begin
        receive_sample <= pending_data;
      end else begin
        receive_sample <= '0;
      end
      receive_valid <= accept || pending_valid;
      if (tx_valid_port) begin
        transmit_sample <= tx_data_port;
      end else if (tx_fresh) begin
        transmit_sample <= tx_latest;
      end else begin
        transmit_sample <= '0;
      end
    end
  end

  // Count samples and drops
  logic sample_count_clk;
  logic drop_count_clk;

  // sample counter gate
  clock_gate u_sample_count_gate (
    .clk     (clk),
    .enable  (accept || !rst_n),
    .scan_en (scan_en),
    .gclk    (sample_count_clk)
  );

  // drop counter gate
  clock_gate u_drop_count_gate (
    .clk     (clk),
    .enable  ((drop && rx_drops != 16'hffff) || !rst_n),
    .scan_en (scan_en),
    .gclk    (drop_count_clk)
  );

  always_ff @(posedge sample_count_clk) begin
    if (!rst_n) begin
      rx_samples <= '0;
    end else begin
      rx_samples <= rx_samples + 32'd1;
    end
  end

  always_ff @(posedge drop_count_clk) begin
    if (!rst_n) begin
      rx_drops <= '0;
    end else begin
      rx_drops <= rx_drops + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_drop_event <= 1'b0;
    end else begin
      rx_drop_event <= drop;
    end
  end

endmodule
