// Output buffer and serializer with the forwarded out_clk at a eighth of the core clock.
module mpc_out_port (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pad_rst_n,     // pad reset released on core_clk, without the soft reset
  input  logic        test_mode,

  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        frame_start,
  input  logic        frame_valid,
  input  logic        read_parity,

  output logic        out_clk,
  output logic        out_frame,
  output logic        out_valid,
  output logic [15:0] out_d,

  input  logic        bist_clk,
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_expect,
  input  logic        bist_compare_a,
  input  logic        bist_compare_b,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam logic [2:0] START_PHASE = 3'd3;     // phase of an aligned frame_start
  localparam logic [4:0] LAST_SLOT = 5'd29;
  localparam logic [4:0] VALID_SLOTS = 5'd16;

  // DIVIDER
  // Phases 0 to 3 are high and 4 to 7 low. Alignment only ever holds phase 7,
  // so a low phase can grow by up to seven cycles and no phase is cut short.
  // A core soft reset leaves the divider running for the same reason.
  logic [2:0] phase;
  logic [2:0] stretch;
  logic       hold_low;
  logic [2:0] phase_next;
  logic       aligned_start;

  assign aligned_start = frame_start & (phase == START_PHASE);
  assign hold_low = (phase == 3'd7) & (stretch != 3'd0) & ~frame_start;
  assign phase_next = hold_low ? phase : phase + 3'd1;

  always_ff @(posedge core_clk or negedge pad_rst_n) begin
    if (!pad_rst_n) begin
      phase <= 3'd4;
      stretch <= 3'd0;
      out_clk <= 1'b0;
    end else begin
      phase <= phase_next;
      out_clk <= ~phase_next[2];
      if (frame_start) begin
        stretch <= phase - START_PHASE;
      end else if (hold_low) begin
        stretch <= stretch - 3'd1;
      end
    end
  end

  // SLOT COUNTER
  logic [4:0] slot;
  logic [4:0] slot_next;
  logic       launch;

  assign launch = (phase == 3'd7) & ~hold_low;
  assign slot_next = (slot == LAST_SLOT) ? 5'd0 : slot + 5'd1;

  always_ff @(posedge core_clk or negedge pad_rst_n) begin
    if (!pad_rst_n) begin
      slot <= 5'd0;
    end else if (aligned_start) begin
      slot <= LAST_SLOT;
    end else if (launch) begin
      slot <= slot_next;
    end
  end

  // FRAME STATE
  // A frame_start away from phase 3 starts an alignment, and the frame that
  // it marks carries no results.
  logic frame_ok;
  logic frame_parity;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_ok <= 1'b0;
    end else if (frame_start) begin
      frame_ok <= frame_valid & aligned_start;
    end
  end

  always_ff @(posedge core_clk) begin
    if (frame_start) begin
      frame_parity <= read_parity;
    end
  end

  // BUFFER READ
  // Each word is read once, in the low phase before its MPX slot, and kept for
  // the quality slot after it.
  logic       launch_valid;
  logic       read_ok;
  logic [4:0] read_slot;
  logic       read_parity_now;
  logic       read_en;
  logic [7:0] read_addr;
  logic [31:0] read_data;
  logic [31:0] word;

  assign read_ok = aligned_start ? frame_valid : frame_ok;
  assign read_slot = aligned_start ? 5'd0 : slot_next;
  assign read_parity_now = aligned_start ? read_parity : frame_parity;
  assign launch_valid = frame_ok & (slot_next < VALID_SLOTS);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_en <= 1'b0;
    end else begin
      read_en <= (phase == START_PHASE) & read_ok & ~read_slot[0] & (read_slot < VALID_SLOTS);
    end
  end

  always_ff @(posedge core_clk) begin
    read_addr <= {4'b0, read_parity_now, read_slot[3:1]};
  end

  always_ff @(posedge core_clk) begin
    if ((phase == 3'd6) & launch_valid & ~slot_next[0]) begin
      word <= read_data;
    end
  end

  // PAD REGISTERS
  // The bits change in three groups on the three core cycles after the edge
  // that raises out_clk, which spreads the switching current of the east pads.
  // The first group waits one cycle because the out_clk pad path is about
  // 2.4 ns slower than a data pad path, so data launched with out_clk would
  // reach the pads before the edge that should still capture the old word.
  logic        slot_valid;
  logic [15:0] slot_word;

  assign slot_valid = frame_ok & (slot < VALID_SLOTS);
  assign slot_word = slot[0] ? word[15:0] : word[31:16];

  always_ff @(posedge core_clk or negedge pad_rst_n) begin
    if (!pad_rst_n) begin
      out_frame <= 1'b0;
      out_valid <= 1'b0;
      out_d <= 16'd0;
    end else begin
      if (phase == 3'd0) begin
        out_frame <= slot == 5'd0;
        out_valid <= slot_valid;
        out_d[3:0] <= slot_valid ? slot_word[3:0] : 4'd0;
      end
      if (phase == 3'd1) begin
        out_d[9:4] <= out_valid ? slot_word[9:4] : 6'd0;
      end
      if (phase == 3'd2) begin
        out_d[15:10] <= out_valid ? slot_word[15:10] : 6'd0;
      end
    end
  end

  // OUTPUT BUFFER
  // Port B is written by the CM unit and port A is read here.
  /* verilator lint_off PINCONNECTEMPTY */
  mpc_sram_2p #(
    .A_SHARES_BIST_CLOCK(1'b1)
  ) u_buffer (
    .a_clk(core_clk),
    .a_men(read_en),
    .a_wen(1'b0),
    .a_ren(read_en),
    .a_addr(read_addr),
    .a_din(32'd0),
    .a_dout(read_data),
    .b_clk(core_clk),
    .b_men(wr_en),
    .b_wen(wr_en),
    .b_ren(1'b0),
    .b_addr(wr_addr),
    .b_din(wr_data),
    .b_dout(),
    .test_mode(test_mode),
    .bist_clk(bist_clk),
    .bist_en(bist_en),
    .bist_a_men(bist_a_men),
    .bist_a_wen(bist_a_wen),
    .bist_a_ren(bist_a_ren),
    .bist_b_men(bist_b_men),
    .bist_b_wen(bist_b_wen),
    .bist_b_ren(bist_b_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_expect(bist_expect),
    .bist_compare_a(bist_compare_a),
    .bist_compare_b(bist_compare_b),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
