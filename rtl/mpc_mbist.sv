// March C- memory BIST controller for every SRAM, run on the core clock.
module mpc_mbist #(
  parameter int LANES = 3
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        start,
  input  logic        include_input_buffer,
  output logic        busy,
  output logic        done,
  output logic        fail,

  output logic        bist_en,
  output logic        bist_en_input_buffer,
  output logic        bist_a_men,
  output logic        bist_a_wen,
  output logic        bist_a_ren,
  output logic        bist_b_men,
  output logic        bist_b_wen,
  output logic        bist_b_ren,
  output logic [7:0]  bist_addr,
  output logic [31:0] bist_din,
  output logic [31:0] bist_expect,
  output logic        bist_compare_a,
  output logic        bist_compare_b,
  output logic        bist_clear,
  output logic        reset_hold,       // prolongs the datapath reset after a reset cuts a run short

  input  logic [13:0] fail_in,
  output logic [13:0] fail_map
);

  localparam int INPUT_BUFFER_BIT = 3 * LANES;
  localparam int OUTPUT_BUFFER_BIT = 3 * LANES + 1;
  localparam int QUIET_CYCLES = 3;   // MEN low on each side of a BIST_EN change
  localparam int GAP_CYCLES = 2;     // compare of the last read finishes before the expected word changes
  localparam int LAST_ELEMENT = 5;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    RUN,
    GAP,
    DRAIN,
    LEAVE
  } state_t;

  // FAIL MASK
  localparam logic [13:0] PRESENT_MASK = 14'((1 << (OUTPUT_BUFFER_BIT + 1)) - 1);

  logic        include_latched;
  logic [13:0] run_mask;

  always_comb begin
    run_mask = PRESENT_MASK;
    run_mask[INPUT_BUFFER_BIT] = include_latched;
  end

  // SEQUENCE STATE
  state_t     state;
  logic [1:0] wait_count;
  logic       pass;          // 0: write on B, read on A; 1: write on A, read on B
  logic [2:0] element;
  logic [7:0] address;
  logic       write_step;    // second access of a read-then-write element

  // March C- elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  logic element_reads;
  logic element_writes;
  logic element_down;
  logic read_value;
  logic write_value;
  logic access_write;
  logic last_access;
  logic last_address;

  assign element_reads = element != 3'd0;
  assign element_writes = element != 3'd5;
  assign element_down = element == 3'd3 || element == 3'd4;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign access_write = element_writes && (write_step || !element_reads);
  assign last_address = element_down ? address == 8'd0 : address == 8'd255;
  assign last_access = last_address && (access_write || !element_writes);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      pass <= 1'b0;
      element <= '0;
      address <= '0;
      write_step <= 1'b0;
      include_latched <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ENTER;
            wait_count <= '0;
            pass <= 1'b0;
            element <= '0;
            address <= '0;
            write_step <= 1'b0;
            include_latched <= include_input_buffer;
          end
        end

        ENTER: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'(QUIET_CYCLES - 1)) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (element_reads && element_writes && !write_step) begin
            write_step <= 1'b1;
          end else begin
            write_step <= 1'b0;
            address <= element_down ? address - 8'd1 : address + 8'd1;
          end
          if (last_access) begin
            state <= GAP;
            wait_count <= '0;
          end
        end

        GAP: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'(GAP_CYCLES - 1)) begin
            wait_count <= '0;
            if (element == 3'(LAST_ELEMENT)) begin
              if (pass) begin
                state <= DRAIN;
              end else begin
                state <= RUN;
                pass <= 1'b1;
                element <= '0;
                address <= '0;
              end
            end else begin
              state <= RUN;
              element <= element + 3'd1;
              address <= element == 3'd2 || element == 3'd3 ? 8'd255 : 8'd0;
            end
          end
        end

        DRAIN: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'(QUIET_CYCLES - 1)) begin
            state <= LEAVE;
            wait_count <= '0;
          end
        end

        LEAVE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'(QUIET_CYCLES - 1)) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RESULT AND STATUS
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      fail_map <= '0;
    end else begin
      if (state == IDLE && start) begin
        busy <= 1'b1;
        done <= 1'b0;
        fail <= 1'b0;
        fail_map <= '0;
      end
      if (state == LEAVE && wait_count == 2'(QUIET_CYCLES - 1)) begin
        busy <= 1'b0;
        done <= 1'b1;
        fail <= |(fail_in & run_mask);
        fail_map <= fail_in & run_mask;
      end
    end
  end

  // MACRO CONTROLS
  logic run_read;
  logic run_write;
  logic run_enable;

  assign run_read = state == RUN && element_reads && !access_write;
  assign run_write = state == RUN && access_write;
  assign run_enable = state != IDLE && state != LEAVE;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_a_men <= 1'b0;
      bist_a_wen <= 1'b0;
      bist_a_ren <= 1'b0;
      bist_b_men <= 1'b0;
      bist_b_wen <= 1'b0;
      bist_b_ren <= 1'b0;
      bist_compare_a <= 1'b0;
      bist_compare_b <= 1'b0;
      bist_clear <= 1'b1;
    end else begin
      bist_a_men <= (run_read && !pass) || (run_write && pass);
      bist_a_wen <= run_write && pass;
      bist_a_ren <= run_read && !pass;
      bist_b_men <= (run_read && pass) || (run_write && !pass);
      bist_b_wen <= run_write && !pass;
      bist_b_ren <= run_read && pass;
      bist_compare_a <= run_read && !pass;
      bist_compare_b <= run_read && pass;
      bist_clear <= state == IDLE || state == ENTER;
    end
  end

  // MACRO ENABLES
  // A reset clears every BIST MEN at once, so BIST_EN has no reset and falls only after QUIET_CYCLES edges with
  // both BIST MEN low, as at the end of a run. A reset that finds BIST_EN high or just fallen raises reset_hold,
  // which keeps the datapath in reset until BIST_EN has been low for QUIET_CYCLES edges, so that no functional
  // MEN rises next to the change. The hold is part of this controller's own reset and keeps out_of_reset low.
  logic [QUIET_CYCLES-1:0] men_history;
  logic [QUIET_CYCLES-1:0] enable_history;
  logic                    men_quiet;
  logic                    enable_recent;
  logic                    out_of_reset;

  assign men_quiet = men_history == '0;
  assign enable_recent = bist_en || enable_history != '0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_of_reset <= 1'b0;
    end else begin
      out_of_reset <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    men_history <= {men_history[QUIET_CYCLES-2:0], bist_a_men || bist_b_men};
    enable_history <= {enable_history[QUIET_CYCLES-2:0], bist_en};
    bist_en <= run_enable || (bist_en && !men_quiet);
    bist_en_input_buffer <= (run_enable && include_latched) || (bist_en_input_buffer && !men_quiet);
    reset_hold <= enable_recent && !out_of_reset;
  end

  // Address and data carry no reset, since every macro ignores them while its MEN is low.
  always_ff @(posedge core_clk) begin
    bist_addr <= address;
    bist_din <= {32{write_value}};
  end

  // The expected word is reset, because every comparator reads it while its strobes are low, and a word that
  // is unknown until the first March element leaves the fail flags unknown in a four-state simulation.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_expect <= '0;
    end else if (state == RUN) begin
      bist_expect <= {32{read_value}};
    end
  end

endmodule
