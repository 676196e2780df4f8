// Leading-zero count of an energy after the floor, the shift of its reciprocal.
module mpc_energy_shift
  import mpc_pkg::ENERGY_FLOOR;
(
  input  logic [31:0] energy,
  output logic [4:0]  shift
);

  logic [31:0] floored;

  // The floor sets a bit at or above bit 12, so only the upper 20 bits are searched.
  always_comb begin
    floored = (energy < ENERGY_FLOOR) ? ENERGY_FLOOR : energy;
    shift = 5'd19;
    for (int position = 13; position < 32; position++) begin
      if (floored[position]) begin
        shift = 5'(31 - position);
      end
    end
  end

endmodule
