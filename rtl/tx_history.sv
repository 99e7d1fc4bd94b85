// Transmit history
module tx_history (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic slot_strobe,
  input  logic running,
  input  logic slot_first,
  input  logic [31:0] transmit_sample,
  input  logic [9:0] tx_delay,
  input  logic [3:0] env_shift,
  output logic [31:0] delayed_sample,
  output logic [3:0] delayed_shift,
  output logic delayed_token
);

  localparam logic [1:0] SOURCE_ZERO = 2'd0;
  localparam logic [1:0] SOURCE_REGISTER = 2'd1;
  localparam logic [1:0] SOURCE_RAM = 2'd2;
  localparam logic [1:0] SOURCE_NEXT = 2'd3;

  logic [9:0] slot_index;
  logic filled;
  logic even_slot;
  logic [31:0] held_sample;
  logic [9:0] even_delay;
  logic [9:0] delay;

  logic [9:0] age_now;
  logic [9:0] age_next;
  logic empty_now;
  logic empty_next;
  logic read_now;
  logic read_next;

  logic [1:0] source;
  logic [31:0] register_value;
  logic ram_bank;
  logic ram_half;
  logic next_read;
  logic next_bank;
  logic next_half;

  // Keep the selection in its RTL encoding. Behind its gate, synthesis took it for a state machine and
  // recoded it in three bits, which the equivalence check against the RTL cannot pair.
  (* fsm_encoding = "none" *) logic [1:0] source_c1;
  logic [31:0] register_c1;
  logic bank_c1;
  logic half_c1;
  logic next_read_c1;
  logic next_bank_c1;
  logic next_half_c1;
  logic capture_next_c1;
  logic [3:0] shift_c1;
  logic token_c1;

  logic ce_a;
  logic ce_b;
  logic [7:0] address_a;
  logic [7:0] address_b;
  logic write_a;
  logic write_b;
  logic [63:0] write_data;
  logic [63:0] rdata_a;
  logic [63:0] rdata_b;
  logic [31:0] ram_word_now;
  logic [31:0] ram_word_next;
  logic [31:0] next_sample;
  logic [31:0] delayed_c1;

  logic count_clk;
  logic hold_clk;
  logic delay_clk;
  logic next_clk;
  logic select_clk;
  logic sample_clk;

  // Count slots since the first sample
  clock_gate u_count_gate (
    .clk     (clk),
    .enable  ((slot_strobe && running) || !rst_n),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      slot_index <= '0;
      filled <= 1'b0;
    end else begin
      slot_index <= slot_index + 10'd1;
      if (slot_index == 10'd1023) begin
        filled <= 1'b1;
      end
    end
  end

  assign even_slot = !slot_index[0];

  // Hold the even sample of the pair
  clock_gate u_hold_gate (
    .clk     (clk),
    .enable  ((slot_strobe && running && even_slot) || !rst_n),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!rst_n) begin
      held_sample <= '0;
    end else begin
      held_sample <= transmit_sample;
    end
  end

  // Keep the delay of the even slot for the odd one
  clock_gate u_delay_gate (
    .clk     (clk),
    .enable  ((slot_first && even_slot) || !rst_n),
    .scan_en (scan_en),
    .gclk    (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    if (!rst_n) begin
      even_delay <= '0;
    end else begin
      even_delay <= tx_delay;
    end
  end

  assign delay = even_slot ? tx_delay : even_delay;

  // Locate both samples of the pair of slots
  assign age_now = slot_index - delay;
  assign age_next = slot_index + 10'd1 - delay;
  assign empty_now = !filled && {1'b0, slot_index} < {1'b0, delay};
  assign empty_next = !filled && ({1'b0, slot_index} + 11'd1) < {1'b0, delay};
  assign read_now = delay != 10'd0 && !empty_now;
  assign read_next = delay > 10'd1 && !empty_next;

  always_comb begin
    source = SOURCE_ZERO;
    register_value = transmit_sample;
    if (delay == 10'd0) begin
      source = SOURCE_REGISTER;
    end else if (even_slot) begin
      source = read_now ? SOURCE_RAM : SOURCE_ZERO;
    end else if (delay == 10'd1) begin
      source = SOURCE_REGISTER;
      register_value = held_sample;
    end else begin
      source = SOURCE_NEXT;
    end
  end

  assign ram_bank = age_now[1];
  assign ram_half = age_now[0];
  assign next_read = read_next;
  assign next_bank = age_next[1];
  assign next_half = age_next[0];

  // Access the SRAMs in the first cycle of a slot
  always_comb begin
    ce_a = 1'b0;
    ce_b = 1'b0;
    write_a = 1'b0;
    write_b = 1'b0;
    address_a = age_now[9:2];
    address_b = age_now[9:2];
    if (slot_first && even_slot) begin
      if (read_now && !ram_bank) begin
        ce_a = 1'b1;
      end
      if (read_now && ram_bank) begin
        ce_b = 1'b1;
      end
      if (read_next && !next_bank) begin
        ce_a = 1'b1;
        address_a = age_next[9:2];
      end
      if (read_next && next_bank) begin
        ce_b = 1'b1;
        address_b = age_next[9:2];
      end
    end else if (slot_first) begin
      ce_a = !slot_index[1];
      ce_b = slot_index[1];
      write_a = !slot_index[1];
      write_b = slot_index[1];
      address_a = slot_index[9:2];
      address_b = slot_index[9:2];
    end
  end

  assign write_data = {transmit_sample, held_sample};

  sram_256x64 u_ram_a (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce_a),
    .we      (write_a),
    .addr    (address_a),
    .wdata   (write_data),
    .rdata   (rdata_a)
  );

  sram_256x64 u_ram_b (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce_b),
    .we      (write_b),
    .addr    (address_b),
    .wdata   (write_data),
    .rdata   (rdata_b)
  );

  // Carry the selection to the read data
  // The selection and the delayed sample are read only as a slot's sample
  // passes, so they load only then.

  // Load with the slot
  clock_gate u_select_gate (
    .clk     (clk),
    .enable  (slot_first),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    source_c1 <= source;
    register_c1 <= register_value;
    bank_c1 <= ram_bank;
    half_c1 <= ram_half;
    next_read_c1 <= next_read;
    next_bank_c1 <= next_bank;
    next_half_c1 <= next_half;
    shift_c1 <= env_shift;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_c1 <= 1'b0;
      capture_next_c1 <= 1'b0;
      delayed_token <= 1'b0;
    end else begin
      token_c1 <= slot_first;
      capture_next_c1 <= slot_first && even_slot;
      delayed_token <= token_c1;
    end
  end

  // Pick the delayed sample
  assign ram_word_now = bank_c1 ? (half_c1 ? rdata_b[63:32] : rdata_b[31:0])
                                : (half_c1 ? rdata_a[63:32] : rdata_a[31:0]);
  assign ram_word_next = next_bank_c1 ? (next_half_c1 ? rdata_b[63:32] : rdata_b[31:0])
                                      : (next_half_c1 ? rdata_a[63:32] : rdata_a[31:0]);

  always_comb begin
    case (source_c1)
      SOURCE_REGISTER: delayed_c1 = register_c1;
      SOURCE_RAM: delayed_c1 = ram_word_now;
      SOURCE_NEXT: delayed_c1 = next_sample;
      default: delayed_c1 = '0;
    endcase
  end

  clock_gate u_next_gate (
    .clk     (clk),
    .enable  (capture_next_c1 || !rst_n),
    .scan_en (scan_en),
    .gclk    (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (!rst_n) begin
      next_sample <= '0;
    end else begin
      next_sample <= next_read_c1 ? ram_word_next : 32'd0;
    end
  end

  // Pass the sample on
  clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (token_c1),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    delayed_sample <= delayed_c1;
    delayed_shift <= shift_c1;
  end

endmodule
