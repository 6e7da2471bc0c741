// ------------------------------------------------------------------
// mbist_collar.sv    Memory BIST port drive and read compare
// ------------------------------------------------------------------

module mbist_collar #(
  parameter int WIDTH    = 32,
  parameter bit TWO_PORT = 1'b1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  acq_pkg::mbist_bus_t bist,
  input  logic [WIDTH-1:0]    read_data,
  output logic                test_enable,
  output logic                test_port_b,
  output logic                test_write,
  output logic                test_read,
  output logic [7:0]          test_addr,
  output logic [WIDTH-1:0]    test_data,
  output logic                fail
);

  logic data_bit;
  logic clear;
  logic check_stage1;
  logic check_stage2;
  logic check_stage3;
  logic expected_stage1;
  logic expected_stage2;
  logic expected_stage3;
  logic mismatch;

  // ------------------------------------------------------------------
  // Bus register
  // ------------------------------------------------------------------

  // The controller's bus crosses the whole core, so every collar takes
  // it into flops next to its macro before it reaches the BIST pins. A
  // single-port macro sits out the port B pass and its reads go unchecked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_enable     <= 1'b0;
      test_port_b     <= 1'b0;
      test_write      <= 1'b0;
      test_read       <= 1'b0;
      test_addr       <= 8'd0;
      data_bit        <= 1'b0;
      clear           <= 1'b0;
      check_stage1    <= 1'b0;
      expected_stage1 <= 1'b0;
    end else begin
      test_enable     <= bist.en;
      test_port_b     <= bist.port_b;
      test_write      <= bist.write;
      test_read       <= bist.read;
      test_addr       <= bist.addr;
      data_bit        <= bist.data;
      clear           <= bist.clear;
      check_stage1    <= bist.check & (TWO_PORT | ~bist.port_b);
      expected_stage1 <= bist.expected;
    end
  end

  assign test_data = {WIDTH{data_bit}};

  // ------------------------------------------------------------------
  // Compare pipeline
  // ------------------------------------------------------------------

  // macro read at stage 2, wrapper output register at stage 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_stage2    <= 1'b0;
      check_stage3    <= 1'b0;
      expected_stage2 <= 1'b0;
      expected_stage3 <= 1'b0;
    end else begin
      check_stage2    <= check_stage1;
      check_stage3    <= check_stage2;
      expected_stage2 <= expected_stage1;
      expected_stage3 <= expected_stage2;
    end
  end

  assign mismatch = expected_stage3 ? !(&read_data) : (|read_data);

  // sticky fail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (check_stage3 && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
