// Dispatcher. It hands the head job to the lowest-numbered idle tile that is not
// disabled. A decision claims the tile and registers the patch slot, the read
// follows in the next free cycle of the patch buffer, and the launch cycle
// after it takes the read data into the spine and pops the queue. A claim
// lasts until the tile's own idle status is seen low, which covers the return
// latency of that status.

module dispatcher #(
  parameter int NUM_TILES = 16
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 head_valid,
  input  logic [7:0]           head_slot,
  output logic                 pop,
  input  logic [NUM_TILES-1:0] tile_idle,
  input  logic [NUM_TILES-1:0] tile_disable,
  input  logic                 fill_write,
  output logic                 read_pending_next,
  output logic                 ram_read,
  output logic [7:0]           ram_read_slot,
  output logic                 launching,
  output logic [NUM_TILES-1:0] selected
);

  logic                 reading;
  logic                 decide;
  logic [NUM_TILES-1:0] claimed;
  logic [NUM_TILES-1:0] available;
  logic [NUM_TILES-1:0] choice;

  // Tile choice
  assign available = tile_idle & ~claimed & ~tile_disable;
  assign choice = available & (~available + NUM_TILES'(1));
  assign decide = head_valid && !reading && !launching && available != '0;

  // A fill write takes the patch buffer first
  assign ram_read = reading && !fill_write;
  assign read_pending_next = decide || (reading && fill_write);
  assign pop = launching;

  always_ff @(posedge clk) begin
    if (reset) begin
      reading   <= 1'b0;
      launching <= 1'b0;
      claimed   <= '0;
    end else begin
      reading   <= read_pending_next;
      launching <= ram_read;
      claimed   <= (claimed & tile_idle) | (decide ? choice : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      selected      <= choice;
      ram_read_slot <= head_slot;
    end
  end

endmodule
