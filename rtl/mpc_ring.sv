// Serial register ring on ring_clk with a toggle handshake into the core domain.
module mpc_ring
  import mpc_pkg::CHIP_ID;
(
  input  logic        ring_clk,
  input  logic        core_clk,
  input  logic        pad_rst_n,          // pad reset released on ring_clk
  input  logic        core_pad_rst_n,     // pad reset released on core_clk

  input  logic        ring_sel,
  input  logic        ring_di,
  output logic        ring_do,

  output logic        core_soft_reset,
  output logic        iq_soft_reset,
  output logic        bist_start_pulse,
  output logic        alarm_clear_pulse,

  input  logic        stat_lock,
  input  logic        stat_alarm,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic        bist_no_iq,
  input  logic [7:0]  frame_cycles,
  input  logic [13:0] bist_map,
  input  logic [15:0] relock_count
);

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_FRAME_CYCLES = 7'h03;
  localparam logic [6:0] ADDR_BIST_MAP = 7'h04;
  localparam logic [6:0] ADDR_RELOCK_COUNT = 7'h05;
  localparam int STATUS_BITS = 44;

  // SERIAL FRAME
  // A transaction starts only on ring_sel high after a low sample, so a select
  // held high through reset or past the 24th bit starts nothing.
  logic        sel_last;
  logic        active;
  logic [4:0]  bit_count;
  logic [22:0] shift_in;
  logic        start;
  logic        address_edge;
  logic        last_edge;

  assign start = ring_sel & ~sel_last;
  assign address_edge = ring_sel & active & (bit_count == 5'd7);
  assign last_edge = ring_sel & active & (bit_count == 5'd23);

  always_ff @(posedge ring_clk or negedge pad_rst_n) begin
    if (!pad_rst_n) begin
      sel_last <= 1'b1;
      active <= 1'b0;
      bit_count <= 5'd0;
    end else begin
      sel_last <= ring_sel;
      if (start) begin
        active <= 1'b1;
        bit_count <= 5'd1;
      end else if (!ring_sel || last_edge) begin
        active <= 1'b0;
        bit_count <= 5'd0;
      end else if (active) begin
        bit_count <= bit_count + 5'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    shift_in <= {shift_in[21:0], ring_di};
  end

  // REGISTER WRITE
  logic       write_control;
  logic [1:0] control;
  logic [1:0] pulse_bits;     // alarm clear, BIST start

  assign write_control = last_edge & shift_in[22] & (shift_in[21:15] == ADDR_CONTROL);
  assign pulse_bits = write_control ? shift_in[2:1] : 2'b00;

  always_ff @(posedge ring_clk or negedge pad_rst_n) begin
    if (!pad_rst_n) begin
      control <= 2'b00;
    end else if (write_control) begin
      control <= {shift_in[0], ring_di};
    end
  end

  assign core_soft_reset = control[0];
  assign iq_soft_reset = control[1];

  // STATUS SNAPSHOT AND CONTROL PULSES, RING SIDE
  // The request toggle and the pulse bits change together and stay put until
  // the acknowledge returns. The core loads its status word when it sees the
  // request and holds it until the next one, so the ring copies it whole.
  logic                   request;
  logic                   acknowledge_ring;
  logic                   primed;
  logic                   refresh;
  logic [1:0]             pulse_pending;
  logic [1:0]             pulse_sent;
  logic [STATUS_BITS-1:0] status_core;
  logic [STATUS_BITS-1:0] snapshot;

  assign refresh = acknowledge_ring == request;

  always_ff @(posedge ring_clk or negedge pad_rst_n) begin
    if (!pad_rst_n) begin
      request <= 1'b0;
      primed <= 1'b0;
      pulse_pending <= 2'b00;
      pulse_sent <= 2'b00;
      snapshot <= '0;
    end else if (refresh) begin
      request <= ~request;
      primed <= 1'b1;
      pulse_pending <= 2'b00;
      pulse_sent <= pulse_pending | pulse_bits;
      if (primed) begin
        snapshot <= status_core;
      end
    end else begin
      pulse_pending <= pulse_pending | pulse_bits;
    end
  end

  // HANDSHAKE, CORE SIDE
  logic request_core;
  logic acknowledge;

  mpc_sync u_request_sync (
    .clk(core_clk),
    .rst_n(core_pad_rst_n),
    .d(request),
    .q(request_core)
  );

  always_ff @(posedge core_clk or negedge core_pad_rst_n) begin
    if (!core_pad_rst_n) begin
      acknowledge <= 1'b0;
      bist_start_pulse <= 1'b0;
      alarm_clear_pulse <= 1'b0;
    end else begin
      acknowledge <= request_core;
      bist_start_pulse <= (request_core != acknowledge) & pulse_sent[0];
      alarm_clear_pulse <= (request_core != acknowledge) & pulse_sent[1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_core != acknowledge) begin
      status_core <= {relock_count, bist_map, frame_cycles, bist_no_iq, bist_fail, bist_done, bist_busy,
                      stat_alarm, stat_lock};
    end
  end

  mpc_sync u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(pad_rst_n),
    .d(acknowledge),
    .q(acknowledge_ring)
  );

  // REGISTER READ
  logic [6:0]  read_addr;
  logic [15:0] read_word;
  logic [15:0] read_shift;

  assign read_addr = {shift_in[5:0], ring_di};

  always_comb begin
    case (read_addr)
      ADDR_ID: read_word = CHIP_ID;
      ADDR_CONTROL: read_word = {14'd0, control};
      ADDR_STATUS: read_word = {10'd0, snapshot[5:0]};
      ADDR_FRAME_CYCLES: read_word = {8'd0, snapshot[13:6]};
      ADDR_BIST_MAP: read_word = {2'd0, snapshot[27:14]};
      ADDR_RELOCK_COUNT: read_word = snapshot[43:28];
      default: read_word = 16'd0;
    endcase
  end

  // The word is loaded on the edge that takes the last address bit and leaves
  // MSB first, so bit 0 is on ring_do until the 24th edge.
  always_ff @(posedge ring_clk or negedge pad_rst_n) begin
    if (!pad_rst_n) begin
      read_shift <= 16'd0;
    end else if (address_edge && !shift_in[6]) begin
      read_shift <= read_word;
    end else if (ring_sel && active) begin
      read_shift <= {read_shift[14:0], 1'b0};
    end else begin
      read_shift <= 16'd0;
    end
  end

  assign ring_do = read_shift[15];

endmodule
