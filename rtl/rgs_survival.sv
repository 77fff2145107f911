// Survival count of a job, four bins per beat
//
// S starts at N on the first beat of every job (k = 0) and drops by each bin
// count. For every beat we register S before each of its four bins, and the
// running count S after the beat feeds back in the same cycle.
module rgs_survival
  import rgs_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     read_valid,
  input  logic                     read_restart,
  input  logic [47:0]              read_counts,
  input  logic [15:0]              read_shots,
  output logic [N_LANES-1:0][18:0] beat_survival
);

  logic signed [18:0] survival;
  logic signed [18:0] base;
  logic [11:0]        count [4];
  logic [12:0]        sum_01;
  logic [12:0]        sum_23;
  logic [13:0]        sum_012;
  logic [13:0]        sum_0123;

  for (genvar bin = 0; bin < 4; bin++) begin : g_count
    assign count[bin] = read_counts[12*bin +: 12];
  end

  // Partial sums run beside the reload mux
  assign sum_01 = {1'b0, count[0]} + {1'b0, count[1]};
  assign sum_23 = {1'b0, count[2]} + {1'b0, count[3]};
  assign sum_012 = {1'b0, sum_01} + {2'b00, count[2]};
  assign sum_0123 = {1'b0, sum_01} + {1'b0, sum_23};

  assign base = read_restart ? $signed({3'b000, read_shots}) : survival;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      survival <= '0;
    end else if (read_valid) begin
      survival <= base - $signed({5'b00000, sum_0123});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_survival <= '0;
    end else begin
      beat_survival[0] <= base;
      beat_survival[1] <= base - $signed({7'b0000000, count[0]});
      beat_survival[2] <= base - $signed({6'b000000, sum_01});
      beat_survival[3] <= base - $signed({5'b00000, sum_012});
    end
  end

endmodule
