`timescale 1ns/1ps

// A flip-flop whose D changed less than WINDOW_PS before the clock edge takes
// the value that D had before the change or the new one, at random, and
// prints the choice. A change in the edge's own time step was launched by
// that edge, so the flip-flop keeps the earlier value, as in the cell.
module race_flop (
  input  wire CLK,
  input  wire D,
  input  wire RESET_B,
  input  wire SET_B,
  output wire Q
);

  localparam longint WINDOW_PS = 50;
  localparam int DEPTH = 4;

  reg state;
  assign Q = state;

  // changes of D, newest first, each with the value that D held before it
  longint changed_ps [DEPTH];
  logic   held [DEPTH];
  logic   last_d;

  string path;
  longint unsigned random_state;

  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // a random stream of its own, from the run's seed and the instance name
  initial begin
    int seed;
    longint unsigned hash;
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      ;
    path = $sformatf("%m");
    hash = 64'hCBF2_9CE4_8422_2325;
    for (int i = 0; i < path.len(); i++)
      hash = (hash ^ 64'(path[i])) * 64'h0000_0100_0000_01B3;
    random_state = hash ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0)
      random_state = 1;
    for (int i = 0; i < DEPTH; i++) begin
      changed_ps[i] = -(64'd1 << 40);
      held[i] = 1'bx;
    end
    last_d = D;
  end

  function automatic bit random_bit();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[40];
  endfunction

  always @(D) begin
    longint now;
    now = now_ps();
    if (now != changed_ps[0]) begin
      for (int i = DEPTH - 1; i > 0; i--) begin
        changed_ps[i] = changed_ps[i - 1];
        held[i] = held[i - 1];
      end
      changed_ps[0] = now;
      held[0] = last_d;
    end
    last_d = D;
  end

  function automatic logic sample();
    longint now;
    int first;
    logic settled;
    logic early;
    logic chosen;
    now = now_ps();
    first = changed_ps[0] == now ? 1 : 0;
    settled = first == 1 ? held[0] : last_d;
    early = settled;
    for (int i = first; i < DEPTH; i++)
      if (now - changed_ps[i] < WINDOW_PS)
        early = held[i];
    if (early === settled)
      return settled;
    chosen = random_bit() ? settled : early;
    $display("RACE %0d ps %s D %b to %b, %0d ps before the edge, took %b", now, path, early, settled,
             now - changed_ps[first], chosen);
    return chosen;
  endfunction

  always @(posedge CLK or negedge RESET_B or negedge SET_B) begin
    if (!RESET_B)
      state <= 1'b0;
    else if (!SET_B)
      state <= 1'b1;
    else
      state <= sample();
  end

endmodule

module sg13g2_dfrbpq_1 (CLK, D, Q, RESET_B);
  input CLK, D, RESET_B;
  output Q;

  race_flop u_flop (.CLK(CLK), .D(D), .RESET_B(RESET_B), .SET_B(1'b1), .Q(Q));
endmodule
