// Estimator FIFO
module est_fifo (
  input  logic wr_clk,
  input  logic wr_rst_n,
  input  logic wr_foreign_reset,
  input  logic wr_en,
  input  logic [63:0] wr_data,
  output logic wr_full,
  input  logic rd_clk,
  input  logic rd_rst_n,
  input  logic rd_foreign_reset,
  input  logic rd_pop,
  output logic rd_valid,
  output logic [63:0] rd_data,
  output logic [6:0] rd_level,
  input  logic scan_en
);

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] value);
    logic [6:0] result;
    result[6] = value[6];
    for (int i = 5; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic wr_echo;
  logic wr_echo_seen;
  logic [1:0] wr_quiet;
  logic wr_wait;
  logic wr_hold;
  logic [6:0] wr_bin;
  logic [5:0] wr_gray;
  logic [6:0] rd_gray_sync;
  logic [6:0] rd_bin_at_wr;
  logic write;

  logic rd_echo;
  logic rd_echo_seen;
  logic [1:0] rd_quiet;
  logic rd_wait;
  logic rd_hold;
  logic [6:0] rd_bin;
  logic [6:0] taken_bin;
  logic [5:0] rd_gray;
  logic [6:0] wr_gray_sync;
  logic [6:0] wr_bin_at_rd;
  logic issue;
  logic inflight;
  logic [63:0] ram_rdata;
  logic data_clk;

  // Write side

  // The other side reflects this side's reset back through its status.
  // Resume only after that echo has been high and then low for three
  // cycles, so the read pointer has been zeroed for this reset and a
  // one-cycle gap between two close resets is not taken as the end.
  sync_2ff u_wr_echo_sync (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (rd_foreign_reset),
    .q     (wr_echo)
  );

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_wait <= 1'b1;
      wr_echo_seen <= 1'b0;
      wr_quiet <= '0;
    end else if (wr_wait) begin
      if (wr_echo) begin
        wr_echo_seen <= 1'b1;
        wr_quiet <= '0;
      end else if (wr_echo_seen) begin
        wr_quiet <= wr_quiet + 2'd1;
        if (wr_quiet == 2'd2) begin
          wr_wait <= 1'b0;
        end
      end
    end
  end

  assign wr_hold = !wr_rst_n || wr_foreign_reset || wr_wait;

  // read pointer seen on the write clock
  sync_2ff #(.WIDTH(7)) u_rd_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     ({taken_bin[6], rd_gray}),
    .q     (rd_gray_sync)
  );

  always_ff @(posedge wr_clk) begin
    if (wr_hold) begin
      rd_bin_at_wr <= '0;
    end else begin
      rd_bin_at_wr <= from_gray(rd_gray_sync);
    end
  end

  assign wr_full = wr_hold || ((wr_bin ^ rd_bin_at_wr) == 7'b1000000);
  assign write = wr_en && !wr_full;

  // write pointer
  always_ff @(posedge wr_clk) begin
    if (wr_hold) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin <= wr_bin + 7'd1;
      wr_gray <= 6'(to_gray(wr_bin + 7'd1));
    end
  end

  // Storage
  regfile_64x64 u_ram (
    .wclk    (wr_clk),
    .wen     (write),
    .waddr   (wr_bin[5:0]),
    .wdata   (wr_data),
    .rclk    (rd_clk),
    .ren     (issue),
    .raddr   (rd_bin[5:0]),
    .rdata   (ram_rdata),
    .scan_en (scan_en)
  );

  // Read side

  // wait for the echo of this side's reset
  sync_2ff u_rd_echo_sync (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (wr_foreign_reset),
    .q     (rd_echo)
  );

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_wait <= 1'b1;
      rd_echo_seen <= 1'b0;
      rd_quiet <= '0;
    end else if (rd_wait) begin
      if (rd_echo) begin
        rd_echo_seen <= 1'b1;
        rd_quiet <= '0;
      end else if (rd_echo_seen) begin
        rd_quiet <= rd_quiet + 2'd1;
        if (rd_quiet == 2'd2) begin
          rd_wait <= 1'b0;
        end
      end
    end
  end

  assign rd_hold = !rd_rst_n || rd_foreign_reset || rd_wait;

  // write pointer seen on the read clock
  sync_2ff #(.WIDTH(7)) u_wr_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     ({wr_bin[6], wr_gray}),
    .q     (wr_gray_sync)
  );

  always_ff @(posedge rd_clk) begin
    if (rd_hold) begin
      wr_bin_at_rd <= '0;
    end else begin
      wr_bin_at_rd <= from_gray(wr_gray_sync);
    end
  end

  // fetch the next word while the output register is free
  assign issue = !rd_hold && (wr_bin_at_rd != rd_bin) && !inflight && (!rd_valid || rd_pop);

  always_ff @(posedge rd_clk) begin
    if (rd_hold) begin
      rd_bin <= '0;
      inflight <= 1'b0;
    end else begin
      inflight <= issue;
      if (issue) begin
        rd_bin <= rd_bin + 7'd1;
      end
    end
  end

  // Free a slot only when its word is taken, so the FIFO holds exactly 64
  // words with the output register counted.
  always_ff @(posedge rd_clk) begin
    if (rd_hold) begin
      taken_bin <= '0;
      rd_gray <= '0;
    end else if (rd_pop && rd_valid) begin
      taken_bin <= taken_bin + 7'd1;
      rd_gray <= 6'(to_gray(taken_bin + 7'd1));
    end
  end

  // first-word fall-through output
  always_ff @(posedge rd_clk) begin
    if (rd_hold) begin
      rd_valid <= 1'b0;
    end else if (inflight) begin
      rd_valid <= 1'b1;
    end else if (rd_pop) begin
      rd_valid <= 1'b0;
    end
  end

  clock_gate u_data_gate (
    .clk     (rd_clk),
    .enable  (inflight),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rd_data <= ram_rdata;
  end

  // occupancy as the reader sees it
  always_ff @(posedge rd_clk) begin
    if (rd_hold) begin
      rd_level <= '0;
    end else begin
      rd_level <= wr_bin_at_rd - taken_bin;
    end
  end

endmodule
