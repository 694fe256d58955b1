// Probes on every clock-gate cell, for the clock-gating check

package garfish_gating;

  localparam int MAX_GATES     = 1024;
  localparam int MAX_TILES     = 16;
  localparam int MAX_TOP_GATES = 64;

  // Bit of each gate in a tile's masks
  localparam int ROOT    = 0;
  localparam int DIVIDE  = 1;
  localparam int FMA0    = 2;
  localparam int FMA1    = 6;
  localparam int ENTRY   = 10;
  localparam int WORD    = 26;
  localparam int JOB     = 45;
  localparam int CAPTURE = 46;
  localparam int RESULT  = 52;
  localparam int SLOTS   = 53;

  // Probes and where each one sits
  string gate_path     [MAX_GATES];
  int    gate_count    = 0;
  bit    gate_overflow = 1'b0;
  int    gate_tile     [MAX_GATES] = '{default: -2};
  int    gate_slot     [MAX_GATES] = '{default: -1};

  // Gates present, and gates that passed an edge since the last sample
  logic [63:0] tile_present [MAX_TILES] = '{default: '0};
  logic [63:0] tile_fired   [MAX_TILES] = '{default: '0};
  logic [MAX_TOP_GATES-1:0] top_present = '0;
  logic [MAX_TOP_GATES-1:0] top_fired   = '0;
  string       top_name [MAX_TOP_GATES];
  int          top_count    = 0;
  string       unknown_gate = "";

  function automatic int enrol(string path);
    if (gate_count >= MAX_GATES) begin
      gate_overflow = 1'b1;
      return -1;
    end
    gate_path[gate_count] = path;
    gate_count++;
    return gate_count - 1;
  endfunction

  function automatic void mark(int id);
    if (id < 0 || gate_slot[id] < 0)
      return;
    if (gate_tile[id] >= 0)
      tile_fired[gate_tile[id]][gate_slot[id]] = 1'b1;
    else
      top_fired[gate_slot[id]] = 1'b1;
  endfunction

  function automatic int find(string text, string key);
    for (int i = 0; i + key.len() <= text.len(); i++)
      if (text.substr(i, i + key.len() - 1) == key)
        return i;
    return -1;
  endfunction

  // Number after a key such as "g_entry[", or -1
  function automatic int index_after(string text, string key);
    int position;
    int value;
    position = find(text, key);
    if (position < 0)
      return -1;
    value = 0;
    for (int i = position + key.len(); i < text.len() && text[i] >= "0" && text[i] <= "9"; i++)
      value = value * 10 + int'(text[i]) - int'("0");
    return value;
  endfunction

  // Instance names as the tile's RTL gives them
  function automatic int tile_slot(string path);
    int base;
    int number;
    if (find(path, "u_root_gate") >= 0)
      return ROOT;
    if (find(path, "u_divsqrt") >= 0)
      return DIVIDE;
    base = find(path, "u_fma0") >= 0 ? FMA0 : find(path, "u_fma1") >= 0 ? FMA1 : -1;
    if (base >= 0) begin
      if (find(path, "u_operand_gate") >= 0) return base;
      if (find(path, "u_stage1_gate") >= 0)  return base + 1;
      if (find(path, "u_stage2_gate") >= 0)  return base + 2;
      if (find(path, "u_result_gate") >= 0)  return base + 3;
      return -1;
    end
    number = index_after(path, "u_regfile.g_entry[");
    if (number >= 0 && number < 16)
      return ENTRY + number;
    number = index_after(path, "u_operands.g_word[");
    if (number >= 0 && number < 19)
      return WORD + number;
    if (find(path, "u_result.u_job_gate") >= 0)
      return JOB;
    number = index_after(path, "u_result.g_capture[");
    if (number >= 0 && number < 6)
      return CAPTURE + number;
    if (find(path, "u_result.u_result_gate") >= 0)
      return RESULT;
    return -1;
  endfunction

  // Gates outside the tiles get tile -1 and a bit of their own
  function automatic void locate_gates();
    int tile;
    int slot;
    for (int id = 0; id < gate_count; id++) begin
      tile = index_after(gate_path[id], "g_tile[");
      if (tile < 0) begin
        if (top_count >= MAX_TOP_GATES) begin
          unknown_gate = gate_path[id];
          continue;
        end
        slot = top_count;
        top_name[slot] = gate_path[id];
        top_present[slot] = 1'b1;
        top_count++;
      end else begin
        slot = tile < MAX_TILES ? tile_slot(gate_path[id]) : -1;
        if (slot < 0) begin
          unknown_gate = gate_path[id];
          continue;
        end
        tile_present[tile][slot] = 1'b1;
      end
      gate_tile[id] = tile;
      gate_slot[id] = slot;
    end
  endfunction

  function automatic string gate_name(int slot);
    if (slot == ROOT)
      return "root gate";
    if (slot == DIVIDE)
      return "divide unit gate";
    if (slot >= FMA0 && slot < ENTRY)
      return $sformatf("FMA pipe %0d %s gate", (slot - FMA0) / 4,
                       (slot - FMA0) % 4 == 0 ? "operand" : (slot - FMA0) % 4 == 3 ? "result"
                       : $sformatf("stage %0d", (slot - FMA0) % 4));
    if (slot >= ENTRY && slot < WORD)
      return $sformatf("register-file entry r%0d gate", slot - ENTRY);
    if (slot >= WORD && slot < JOB)
      return $sformatf("operand word %0d gate", slot - WORD);
    if (slot == JOB)
      return "result unit job gate";
    if (slot >= CAPTURE && slot < RESULT)
      return $sformatf("capture %0d gate", slot - CAPTURE + 1);
    return "result register gate";
  endfunction

endpackage

module garfish_gating_probe (
  input wire gated_clock
);

  int id = -1;

  initial id = garfish_gating::enrol($sformatf("%m"));

  always @(posedge gated_clock)
    garfish_gating::mark(id);

endmodule

bind ICGx2_ASAP7_75t_L garfish_gating_probe u_gating_probe (.gated_clock(GCLK));
