// Four-entry job queue whose entries are also the job port's input register.
// The write pointer loads the entry straight from the pins, and job_ready is a
// flop computed from the next cycle's occupancy, so a fifth job is never taken.
// The head entry stays in place until the dispatcher pops it at launch.

module job_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [223:0] job_ray,
  input  logic [7:0]   job_tag,
  input  logic [7:0]   job_slot,
  output logic         accepted,
  output logic         head_valid,
  output logic [223:0] head_ray,
  output logic [7:0]   head_tag,
  output logic [7:0]   head_slot,
  input  logic         pop
);

  localparam int DEPTH = 4;

  logic         accept;
  logic [1:0]   head;
  logic [1:0]   tail;
  logic [2:0]   count;
  logic [2:0]   count_next;
  logic [239:0] entry [DEPTH];

  assign accept = job_valid && job_ready;
  assign count_next = count + 3'(accept) - 3'(pop);

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (accept)
        tail <= tail + 2'd1;
      if (pop)
        head <= head + 2'd1;
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset)
      job_ready <= 1'b0;
    else
      job_ready <= enable && count_next < 3'(DEPTH);
  end

  always_ff @(posedge clk) begin
    if (reset)
      accepted <= 1'b0;
    else
      accepted <= accept;
  end

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         gated_clk;
    logic [239:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((accept && tail == 2'(i)) || reset),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk)
      stored <= {job_slot, job_tag, job_ray};

    assign entry[i] = stored;
  end

  // Head
  assign head_valid = count != 3'd0;
  assign {head_slot, head_tag, head_ray} = entry[head];

endmodule
