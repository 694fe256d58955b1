// Tile sequencer
//
// A job runs the same schedule of LENGTH cycles whatever its operands. Two
// case tables hold the controls of every schedule cycle, those of the read
// cycle and those of the write cycle, and are looked up one cycle ahead, so
// every output comes from a flop. A cycle missing from a table has all its
// controls low.

module tile_sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  output logic        running,
  output logic        finish,
  output logic [35:0] read_addr,
  output logic        fma0_issue,
  output logic        fma0_negate_product,
  output logic        fma0_negate_addend,
  output logic        fma0_copysign,
  output logic        fma1_issue,
  output logic        fma1_negate_product,
  output logic        fma1_negate_addend,
  output logic        fma1_copysign,
  output logic        div_issue,
  output logic        div_sqrt,
  output logic [2:0]  write_enable,
  output logic [17:0] write_addr,
  output logic [8:0]  capture
);

  localparam logic [7:0] LENGTH = 8'd134;

  // schedule cycle whose controls the outputs show next
  logic [7:0] step;
  logic       active;

  logic [45:0] read_row;
  logic [29:0] write_row;

  assign active = start | running;

  // step and job state
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= 8'd0;
      running <= 1'b0;
      finish <= 1'b0;
    end else if (start) begin
      step <= 8'd1;
      running <= 1'b1;
      finish <= 1'b0;
    end else if (running) begin
      step <= (step == LENGTH) ? 8'd0 : step + 8'd1;
      running <= step != LENGTH;
      finish <= step == LENGTH - 8'd1;
    end
  end

  // read-cycle controls
  // port 0 to port 5 addresses, pipe 0 and pipe 1 {issue, negate_product,
  // negate_addend, copysign}, divide unit {issue, sqrt}
  always_comb begin
    case (step)
      8'd0:   read_row = {6'd25, 6'd42, 6'd18, 6'd28, 6'd42, 6'd18, 4'b1010, 4'b1010, 2'b00};  // q00z q10z
      8'd1:   read_row = {6'd23, 6'd42, 6'd16, 6'd24, 6'd42, 6'd17, 4'b1010, 4'b1010, 2'b00};  // q00x q00y
      8'd2:   read_row = {6'd26, 6'd42, 6'd16, 6'd27, 6'd42, 6'd17, 4'b1010, 4'b1010, 2'b00};  // q10x q10y
      8'd3:   read_row = {6'd28, 6'd42, 6'd25, 6'd30, 6'd42, 6'd33, 4'b1010, 4'b1010, 2'b00};  // e10z f01y
      8'd4:   read_row = {6'd0,  6'd20, 6'd41, 6'd1,  6'd20, 6'd41, 4'b1000, 4'b1000, 2'b00};  // s00x.p s10x.p
      8'd5:   read_row = {6'd26, 6'd42, 6'd23, 6'd27, 6'd42, 6'd24, 4'b1010, 4'b1010, 2'b00};  // e10x e10y
      8'd6:   read_row = {6'd32, 6'd42, 6'd26, 6'd29, 6'd42, 6'd23, 4'b1010, 4'b1010, 2'b00};  // e11x e00x
      8'd7:   read_row = {6'd31, 6'd42, 6'd34, 6'd6,  6'd7,  6'd41, 4'b1010, 4'b1000, 2'b00};  // f01z qnx.p
      8'd8:   read_row = {6'd3,  6'd21, 6'd8,  6'd2,  6'd21, 6'd41, 4'b1010, 4'b1000, 2'b00};  // s00x s00y.p
      8'd9:   read_row = {6'd5,  6'd21, 6'd9,  6'd4,  6'd21, 6'd41, 4'b1010, 4'b1000, 2'b00};  // s10x s10y.p
      8'd10:  read_row = {6'd33, 6'd42, 6'd27, 6'd30, 6'd42, 6'd24, 4'b1010, 4'b1010, 2'b00};  // e11y e00y
      8'd11:  read_row = {6'd29, 6'd42, 6'd32, 6'd10, 6'd12, 6'd13, 4'b1010, 4'b1010, 2'b00};  // f01x qnx
      8'd12:  read_row = {6'd8,  6'd12, 6'd41, 6'd0,  6'd19, 6'd14, 4'b1000, 4'b1010, 2'b00};  // qny.p s00y
      8'd13:  read_row = {6'd3,  6'd19, 6'd41, 6'd1,  6'd19, 6'd14, 4'b1000, 4'b1010, 2'b00};  // s00z.p s10y
      8'd14:  read_row = {6'd5,  6'd19, 6'd41, 6'd13, 6'd11, 6'd41, 4'b1000, 4'b1000, 2'b00};  // s10z.p c.1
      8'd15:  read_row = {6'd12, 6'd9,  6'd41, 6'd34, 6'd42, 6'd28, 4'b1000, 4'b1010, 2'b00};  // b1.1 e11z
      8'd16:  read_row = {6'd31, 6'd42, 6'd25, 6'd6,  6'd5,  6'd12, 4'b1010, 4'b1010, 2'b00};  // e00z qny
      8'd17:  read_row = {6'd10, 6'd5,  6'd41, 6'd2,  6'd20, 6'd12, 4'b1000, 4'b1010, 2'b00};  // qnz.p s00z
      8'd18:  read_row = {6'd4,  6'd20, 6'd5,  6'd13, 6'd19, 6'd41, 4'b1010, 4'b1000, 2'b00};  // s10z a.1
      8'd19:  read_row = {6'd15, 6'd14, 6'd12, 6'd16, 6'd1,  6'd5,  4'b1000, 4'b1000, 2'b00};  // c.2 b1.2
      8'd20:  read_row = {6'd9,  6'd42, 6'd11, 6'd1,  6'd42, 6'd14, 4'b1010, 4'b1010, 2'b00};  // gx gy
      8'd21:  read_row = {6'd8,  6'd7,  6'd1,  6'd4,  6'd42, 6'd5,  4'b1010, 4'b1010, 2'b00};  // qnz gz
      8'd22:  read_row = {6'd12, 6'd20, 6'd7,  6'd0,  6'd0,  6'd0,  4'b1000, 4'b0000, 2'b00};  // a.2
      8'd23:  read_row = {6'd9,  6'd5,  6'd7,  6'd1,  6'd4,  6'd12, 4'b1000, 4'b1000, 2'b00};  // c b1
      8'd26:  read_row = {6'd7,  6'd21, 6'd12, 6'd0,  6'd0,  6'd0,  4'b1000, 4'b0000, 2'b00};  // a
      8'd27:  read_row = {6'd12, 6'd42, 6'd7,  6'd7,  6'd44, 6'd41, 4'b1010, 4'b1100, 2'b00};  // b2 m4c
      8'd28:  read_row = {6'd7,  6'd43, 6'd41, 6'd0,  6'd0,  6'd0,  4'b1100, 4'b0000, 2'b00};  // m2c
      8'd30:  read_row = {6'd7,  6'd43, 6'd41, 6'd0,  6'd0,  6'd0,  4'b1100, 4'b0000, 2'b00};  // m2a
      8'd31:  read_row = {6'd12, 6'd42, 6'd7,  6'd7,  6'd13, 6'd41, 4'b1010, 4'b1000, 2'b00};  // b m4ac
      8'd35:  read_row = {6'd13, 6'd13, 6'd15, 6'd0,  6'd0,  6'd0,  4'b1000, 4'b0000, 2'b00};  // D
      8'd39:  read_row = {6'd0,  6'd0,  6'd0,  6'd15, 6'd0,  6'd0,  4'b0000, 4'b0000, 2'b11};  // sqrtD
      8'd49:  read_row = {6'd15, 6'd42, 6'd13, 6'd0,  6'd0,  6'd0,  4'b1001, 4'b0000, 2'b00};  // h
      8'd53:  read_row = {6'd0,  6'd0,  6'd0,  6'd13, 6'd12, 6'd0,  4'b0000, 4'b0000, 2'b10};  // u1
      8'd62:  read_row = {6'd0,  6'd0,  6'd0,  6'd7,  6'd13, 6'd0,  4'b0000, 4'b0000, 2'b10};  // u2
      8'd63:  read_row = {6'd7,  6'd1,  6'd11, 6'd7,  6'd4,  6'd14, 4'b1000, 4'b1000, 2'b00};  // pb1x pb1y
      8'd64:  read_row = {6'd7,  6'd9,  6'd5,  6'd7,  6'd10, 6'd3,  4'b1000, 4'b1000, 2'b00};  // pb1z pa1y
      8'd65:  read_row = {6'd7,  6'd6,  6'd0,  6'd7,  6'd8,  6'd2,  4'b1000, 4'b1000, 2'b00};  // pa1z pa1x
      8'd67:  read_row = {6'd20, 6'd7,  6'd41, 6'd21, 6'd12, 6'd41, 4'b1000, 4'b1000, 2'b00};  // n1z.p n1x.p
      8'd68:  read_row = {6'd19, 6'd15, 6'd41, 6'd0,  6'd0,  6'd0,  4'b1000, 4'b0000, 2'b00};  // n1y.p
      8'd71:  read_row = {6'd19, 6'd12, 6'd22, 6'd20, 6'd15, 6'd18, 4'b1010, 4'b1010, 2'b00};  // n1z n1x
      8'd72:  read_row = {6'd18, 6'd1,  6'd11, 6'd18, 6'd4,  6'd14, 4'b1000, 4'b1000, 2'b00};  // pb2x pb2y
      8'd73:  read_row = {6'd18, 6'd9,  6'd5,  6'd18, 6'd10, 6'd3,  4'b1000, 4'b1000, 2'b00};  // pb2z pa2y
      8'd74:  read_row = {6'd21, 6'd7,  6'd22, 6'd18, 6'd6,  6'd0,  4'b1010, 4'b1000, 2'b00};  // n1y pa2z
      8'd75:  read_row = {6'd1,  6'd13, 6'd41, 6'd0,  6'd17, 6'd41, 4'b1000, 4'b1000, 2'b00};  // m1x.p m1y.p
      8'd76:  read_row = {6'd20, 6'd3,  6'd41, 6'd21, 6'd4,  6'd41, 4'b1000, 4'b1000, 2'b00};  // n2z.p n2x.p
      8'd77:  read_row = {6'd19, 6'd6,  6'd41, 6'd18, 6'd8,  6'd2,  4'b1000, 4'b1000, 2'b00};  // n2y.p pa2x
      8'd78:  read_row = {6'd0,  6'd0,  6'd41, 6'd2,  6'd16, 6'd41, 4'b1000, 4'b1000, 2'b00};  // det1.1 m1z.p
      8'd79:  read_row = {6'd2,  6'd17, 6'd9,  6'd1,  6'd16, 6'd10, 4'b1010, 4'b1010, 2'b00};  // m1x m1y
      8'd80:  read_row = {6'd19, 6'd4,  6'd10, 6'd20, 6'd6,  6'd9,  4'b1010, 4'b1010, 2'b00};  // n2z n2x
      8'd81:  read_row = {6'd21, 6'd3,  6'd10, 6'd0,  6'd0,  6'd0,  4'b1010, 4'b0000, 2'b00};  // n2y
      8'd82:  read_row = {6'd2,  6'd2,  6'd10, 6'd0,  6'd13, 6'd11, 4'b1000, 4'b1010, 2'b00};  // det1.2 m1z
      8'd83:  read_row = {6'd0,  6'd7,  6'd41, 6'd0,  6'd19, 6'd41, 4'b1000, 4'b1000, 2'b00};  // tn1.1 vn1.1
      8'd84:  read_row = {6'd7,  6'd5,  6'd41, 6'd0,  6'd8,  6'd41, 4'b1000, 4'b1000, 2'b00};  // m2x.p m2y.p
      8'd85:  read_row = {6'd0,  6'd0,  6'd41, 6'd10, 6'd9,  6'd41, 4'b1000, 4'b1000, 2'b00};  // det2.1 m2z.p
      8'd86:  read_row = {6'd1,  6'd1,  6'd11, 6'd0,  6'd0,  6'd0,  4'b1000, 4'b0000, 2'b00};  // det1
      8'd87:  read_row = {6'd2,  6'd12, 6'd1,  6'd2,  6'd20, 6'd11, 4'b1000, 4'b1000, 2'b00};  // tn1.2 vn1.2
      8'd88:  read_row = {6'd10, 6'd8,  6'd1,  6'd7,  6'd9,  6'd2,  4'b1010, 4'b1010, 2'b00};  // m2x m2y
      8'd89:  read_row = {6'd10, 6'd10, 6'd1,  6'd0,  6'd5,  6'd2,  4'b1000, 4'b1010, 2'b00};  // det2.2 m2z
      8'd91:  read_row = {6'd13, 6'd15, 6'd1,  6'd13, 6'd21, 6'd2,  4'b1000, 4'b1000, 2'b00};  // tn1 vn1
      8'd92:  read_row = {6'd1,  6'd3,  6'd41, 6'd1,  6'd19, 6'd41, 4'b1000, 4'b1000, 2'b00};  // tn2.1 vn2.1
      8'd93:  read_row = {6'd7,  6'd7,  6'd1,  6'd0,  6'd0,  6'd0,  4'b1000, 4'b0000, 2'b00};  // det2
      8'd95:  read_row = {6'd0,  6'd0,  6'd0,  6'd1,  6'd0,  6'd0,  4'b0000, 4'b0000, 2'b10};  // t1
      8'd96:  read_row = {6'd2,  6'd4,  6'd1,  6'd2,  6'd20, 6'd7,  4'b1000, 4'b1000, 2'b00};  // tn2.2 vn2.2
      8'd100: read_row = {6'd3,  6'd6,  6'd2,  6'd3,  6'd21, 6'd4,  4'b1000, 4'b1000, 2'b00};  // tn2 vn2
      8'd104: read_row = {6'd0,  6'd0,  6'd0,  6'd5,  6'd0,  6'd0,  4'b0000, 4'b0000, 2'b10};  // v1
      8'd113: read_row = {6'd0,  6'd0,  6'd0,  6'd2,  6'd1,  6'd0,  4'b0000, 4'b0000, 2'b10};  // t2
      8'd122: read_row = {6'd0,  6'd0,  6'd0,  6'd3,  6'd1,  6'd0,  4'b0000, 4'b0000, 2'b10};  // v2
      default: read_row = '0;
    endcase
  end

  // write-cycle controls
  // {enable, address, capture} of W0, W1 and W2
  always_comb begin
    case (step)
      8'd4:   write_row = {1'b1, 6'd0,  3'd0,  1'b1, 6'd1,  3'd0,  1'b0, 6'd0,  3'd0};  // q00z q10z
      8'd5:   write_row = {1'b1, 6'd2,  3'd0,  1'b1, 6'd3,  3'd0,  1'b0, 6'd0,  3'd0};  // q00x q00y
      8'd6:   write_row = {1'b1, 6'd4,  3'd0,  1'b1, 6'd5,  3'd0,  1'b0, 6'd0,  3'd0};  // q10x q10y
      8'd7:   write_row = {1'b1, 6'd6,  3'd0,  1'b1, 6'd7,  3'd0,  1'b0, 6'd0,  3'd0};  // e10z f01y
      8'd8:   write_row = {1'b1, 6'd8,  3'd0,  1'b1, 6'd9,  3'd0,  1'b0, 6'd0,  3'd0};  // s00x.p s10x.p
      8'd9:   write_row = {1'b1, 6'd8,  3'd0,  1'b1, 6'd10, 3'd0,  1'b0, 6'd0,  3'd0};  // e10x e10y
      8'd10:  write_row = {1'b1, 6'd9,  3'd0,  1'b1, 6'd11, 3'd0,  1'b0, 6'd0,  3'd0};  // e11x e00x
      8'd11:  write_row = {1'b1, 6'd12, 3'd0,  1'b1, 6'd13, 3'd0,  1'b0, 6'd0,  3'd0};  // f01z qnx.p
      8'd12:  write_row = {1'b1, 6'd13, 3'd0,  1'b1, 6'd14, 3'd0,  1'b0, 6'd0,  3'd0};  // s00x s00y.p
      8'd13:  write_row = {1'b1, 6'd12, 3'd0,  1'b1, 6'd14, 3'd0,  1'b0, 6'd0,  3'd0};  // s10x s10y.p
      8'd14:  write_row = {1'b1, 6'd1,  3'd0,  1'b1, 6'd14, 3'd0,  1'b0, 6'd0,  3'd0};  // e11y e00y
      8'd15:  write_row = {1'b1, 6'd5,  3'd0,  1'b1, 6'd13, 3'd0,  1'b0, 6'd0,  3'd0};  // f01x qnx
      8'd16:  write_row = {1'b1, 6'd12, 3'd0,  1'b1, 6'd15, 3'd0,  1'b0, 6'd0,  3'd0};  // qny.p s00y
      8'd17:  write_row = {1'b1, 6'd12, 3'd0,  1'b1, 6'd16, 3'd0,  1'b0, 6'd0,  3'd0};  // s00z.p s10y
      8'd18:  write_row = {1'b1, 6'd5,  3'd0,  1'b1, 6'd12, 3'd0,  1'b0, 6'd0,  3'd0};  // s10z.p c.1
      8'd19:  write_row = {1'b1, 6'd5,  3'd0,  1'b1, 6'd4,  3'd0,  1'b0, 6'd0,  3'd0};  // b1.1 e11z
      8'd20:  write_row = {1'b1, 6'd5,  3'd0,  1'b1, 6'd12, 3'd0,  1'b0, 6'd0,  3'd0};  // e00z qny
      8'd21:  write_row = {1'b1, 6'd1,  3'd0,  1'b1, 6'd9,  3'd0,  1'b0, 6'd0,  3'd0};  // qnz.p s00z
      8'd22:  write_row = {1'b1, 6'd1,  3'd0,  1'b1, 6'd7,  3'd0,  1'b0, 6'd0,  3'd0};  // s10z a.1
      8'd23:  write_row = {1'b1, 6'd7,  3'd0,  1'b1, 6'd12, 3'd0,  1'b0, 6'd0,  3'd0};  // c.2 b1.2
      8'd24:  write_row = {1'b1, 6'd1,  3'd0,  1'b1, 6'd4,  3'd0,  1'b0, 6'd0,  3'd0};  // gx gy
      8'd25:  write_row = {1'b1, 6'd7,  3'd0,  1'b1, 6'd9,  3'd0,  1'b0, 6'd0,  3'd0};  // qnz gz
      8'd26:  write_row = {1'b1, 6'd12, 3'd0,  1'b0, 6'd0,  3'd0,  1'b0, 6'd0,  3'd0};  // a.2
      8'd27:  write_row = {1'b1, 6'd7,  3'd0,  1'b1, 6'd12, 3'd0,  1'b0, 6'd0,  3'd0};  // c b1
      8'd30:  write_row = {1'b1, 6'd7,  3'd0,  1'b0, 6'd0,  3'd0,  1'b0, 6'd0,  3'd0};  // a
      8'd31:  write_row = {1'b1, 6'd12, 3'd0,  1'b1, 6'd13, 3'd0,  1'b0, 6'd0,  3'd0};  // b2 m4c
      8'd32:  write_row = {1'b1, 6'd7,  3'd0,  1'b0, 6'd0,  3'd0,  1'b0, 6'd0,  3'd0};  // m2c
      8'd34:  write_row = {1'b1, 6'd12, 3'd0,  1'b0, 6'd0,  3'd0,  1'b0, 6'd0,  3'd0};  // m2a
      8'd35:  write_row = {1'b1, 6'd13, 3'd0,  1'b1, 6'd15, 3'd0,  1'b0, 6'd0,  3'd0};  // b m4ac
      8'd39:  write_row = {1'b1, 6'd15, 3'd0,  1'b0, 6'd0,  3'd0,  1'b0, 6'd0,  3'd0};  // D
      8'd49:  write_row = {1'b0, 6'd0,  3'd0,  1'b0, 6'd0,  3'd0,  1'b1, 6'd15, 3'd0};  // sqrtD
      8'd53:  write_row = {1'b1, 6'd13, 3'd0,  1'b0, 6'd0,  3'd0,  1'b0, 6'd0,  3'd0};  // h
      8'd63:  write_row = {1'b0, 6'd0,  3'd0,  1'b0, 6'd0,  3'd0,  1'b1, 6'd7,  3'd1};  // u1
      8'd67:  write_row = {1'b1, 6'd7,  3'd0,  1'b1, 6'd12, 3'd0,  1'b0, 6'd0,  3'd0};  // pb1x pb1y
      8'd68:  write_row = {1'b1, 6'd15, 3'd0,  1'b1, 6'd13, 3'd0,  1'b0, 6'd0,  3'd0};  // pb1z pa1y
      8'd69:  write_row = {1'b1, 6'd17, 3'd0,  1'b1, 6'd16, 3'd0,  1'b0, 6'd0,  3'd0};  // pa1z pa1x
      8'd71:  write_row = {1'b1, 6'd22, 3'd0,  1'b1, 6'd18, 3'd0,  1'b0, 6'd0,  3'd0};  // n1z.p n1x.p
      8'd72:  write_row = {1'b1, 6'd22, 3'd0,  1'b0, 6'd0,  3'd0,  1'b1, 6'd18, 3'd4};  // n1y.p u2
      8'd75:  write_row = {1'b1, 6'd1,  3'd0,  1'b1, 6'd0,  3'd0,  1'b0, 6'd0,  3'd0};  // n1z n1x
      8'd76:  write_row = {1'b1, 6'd3,  3'd0,  1'b1, 6'd4,  3'd0,  1'b0, 6'd0,  3'd0};  // pb2x pb2y
      8'd77:  write_row = {1'b1, 6'd6,  3'd0,  1'b1, 6'd5,  3'd0,  1'b0, 6'd0,  3'd0};  // pb2z pa2y
      8'd78:  write_row = {1'b1, 6'd2,  3'd0,  1'b1, 6'd8,  3'd0,  1'b0, 6'd0,  3'd0};  // n1y pa2z
      8'd79:  write_row = {1'b1, 6'd9,  3'd0,  1'b1, 6'd10, 3'd0,  1'b0, 6'd0,  3'd0};  // m1x.p m1y.p
      8'd80:  write_row = {1'b1, 6'd10, 3'd0,  1'b1, 6'd9,  3'd0,  1'b0, 6'd0,  3'd0};  // n2z.p n2x.p
      8'd81:  write_row = {1'b1, 6'd10, 3'd0,  1'b1, 6'd9,  3'd0,  1'b0, 6'd0,  3'd0};  // n2y.p pa2x
      8'd82:  write_row = {1'b1, 6'd10, 3'd0,  1'b1, 6'd11, 3'd0,  1'b0, 6'd0,  3'd0};  // det1.1 m1z.p
      8'd83:  write_row = {1'b1, 6'd0,  3'd0,  1'b1, 6'd2,  3'd0,  1'b0, 6'd0,  3'd0};  // m1x m1y
      8'd84:  write_row = {1'b1, 6'd7,  3'd0,  1'b1, 6'd0,  3'd0,  1'b0, 6'd0,  3'd0};  // n2z n2x
      8'd85:  write_row = {1'b1, 6'd10, 3'd0,  1'b0, 6'd0,  3'd0,  1'b0, 6'd0,  3'd0};  // n2y
      8'd86:  write_row = {1'b1, 6'd11, 3'd0,  1'b1, 6'd13, 3'd0,  1'b0, 6'd0,  3'd0};  // det1.2 m1z
      8'd87:  write_row = {1'b1, 6'd1,  3'd0,  1'b1, 6'd11, 3'd0,  1'b0, 6'd0,  3'd0};  // tn1.1 vn1.1
      8'd88:  write_row = {1'b1, 6'd1,  3'd0,  1'b1, 6'd2,  3'd0,  1'b0, 6'd0,  3'd0};  // m2x.p m2y.p
      8'd89:  write_row = {1'b1, 6'd1,  3'd0,  1'b1, 6'd2,  3'd0,  1'b0, 6'd0,  3'd0};  // det2.1 m2z.p
      8'd90:  write_row = {1'b1, 6'd0,  3'd0,  1'b0, 6'd0,  3'd0,  1'b0, 6'd0,  3'd0};  // det1
      8'd91:  write_row = {1'b1, 6'd1,  3'd0,  1'b1, 6'd2,  3'd0,  1'b0, 6'd0,  3'd0};  // tn1.2 vn1.2
      8'd92:  write_row = {1'b1, 6'd1,  3'd0,  1'b1, 6'd2,  3'd0,  1'b0, 6'd0,  3'd0};  // m2x m2y
      8'd93:  write_row = {1'b1, 6'd1,  3'd0,  1'b1, 6'd3,  3'd0,  1'b0, 6'd0,  3'd0};  // det2.2 m2z
      8'd95:  write_row = {1'b1, 6'd1,  3'd0,  1'b1, 6'd5,  3'd0,  1'b0, 6'd0,  3'd0};  // tn1 vn1
      8'd96:  write_row = {1'b1, 6'd1,  3'd0,  1'b1, 6'd7,  3'd0,  1'b0, 6'd0,  3'd0};  // tn2.1 vn2.1
      8'd97:  write_row = {1'b1, 6'd1,  3'd0,  1'b0, 6'd0,  3'd0,  1'b0, 6'd0,  3'd0};  // det2
      8'd100: write_row = {1'b1, 6'd2,  3'd0,  1'b1, 6'd4,  3'd0,  1'b0, 6'd0,  3'd0};  // tn2.2 vn2.2
      8'd104: write_row = {1'b1, 6'd2,  3'd0,  1'b1, 6'd3,  3'd0,  1'b0, 6'd0,  3'd0};  // tn2 vn2
      8'd105: write_row = {1'b0, 6'd0,  3'd0,  1'b0, 6'd0,  3'd0,  1'b0, 6'd0,  3'd3};  // t1
      8'd114: write_row = {1'b0, 6'd0,  3'd0,  1'b0, 6'd0,  3'd0,  1'b0, 6'd0,  3'd2};  // v1
      8'd123: write_row = {1'b0, 6'd0,  3'd0,  1'b0, 6'd0,  3'd0,  1'b0, 6'd0,  3'd6};  // t2
      8'd132: write_row = {1'b0, 6'd0,  3'd0,  1'b0, 6'd0,  3'd0,  1'b0, 6'd0,  3'd5};  // v2
      default: write_row = '0;
    endcase
  end

  // issue, enable and capture
  always_ff @(posedge clk) begin
    if (rst) begin
      fma0_issue <= 1'b0;
      fma1_issue <= 1'b0;
      div_issue <= 1'b0;
      write_enable <= 3'b000;
      capture <= 9'd0;
    end else begin
      fma0_issue <= active & read_row[9];
      fma1_issue <= active & read_row[5];
      div_issue <= active & read_row[1];
      write_enable <= {3{active}} & {write_row[9], write_row[19], write_row[29]};
      capture <= {9{active}} & {write_row[2:0], write_row[12:10], write_row[22:20]};
    end
  end

  // addresses and sign controls, which act only with an issue or an enable
  always_ff @(posedge clk) begin
    read_addr <= {read_row[15:10], read_row[21:16], read_row[27:22],
                  read_row[33:28], read_row[39:34], read_row[45:40]};
    fma0_negate_product <= read_row[8];
    fma0_negate_addend <= read_row[7];
    fma0_copysign <= read_row[6];
    fma1_negate_product <= read_row[4];
    fma1_negate_addend <= read_row[3];
    fma1_copysign <= read_row[2];
    div_sqrt <= read_row[0];
    write_addr <= {write_row[8:3], write_row[18:13], write_row[28:23]};
  end

endmodule
