module scan_tb;
  parameter WIDTH = 2;
  parameter SETUP = "chains.hex";
  parameter MARGIN = 64;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  wire [WIDTH-1:0] scan_in;
  wire [WIDTH-1:0] scan_out;
  wire [WIDTH-1:0] done;

  // length, inversion and clock of each scan bit, length 0 for an unused bit
  reg [31:0] setup [0:3*WIDTH-1];
  reg [63:0] limit;
  integer index;

  initial begin
    $readmemh(SETUP, setup);
    limit = 0;
    for (index = 0; index < WIDTH; index = index + 1)
      if ((2 * setup[3*index] + MARGIN + 2) * 14 > limit)
        limit = (2 * setup[3*index] + MARGIN + 2) * 14;
  end

  // ring_clk runs slower and out of phase, so a flop on the wrong clock breaks its chain
  always #5 clk = ~clk;
  initial begin
    #3;
    forever #7 ring_clk = ~ring_clk;
  end

  scan_dut dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : chain
      wire [31:0] length = setup[3*bit_index];
      wire invert = setup[3*bit_index+1][0];
      wire chain_clock = setup[3*bit_index+2][0] ? ring_clk : clk;
      reg [31:0] source = 32'h1 + bit_index * 32'h9e3779b9;
      reg [31:0] predicted = 32'h1 + bit_index * 32'h9e3779b9;
      reg [31:0] cycle = 0;
      reg [31:0] compared = 0;
      reg [31:0] errors = 0;
      reg [31:0] first_error = 0;
      reg finished = 1'b0;
      reg drive = 1'b0;

      assign scan_in[bit_index] = drive;
      assign done[bit_index] = finished | (length == 0);

      // drive and sample on the falling edge, half a period away from the shift
      always @(negedge chain_clock) begin
        if (length != 0 && !finished) begin
          if (cycle == 2 * length + MARGIN) begin
            finished <= 1'b1;
            $display("result %0d compared %0d errors %0d first %0d", bit_index, compared, errors, first_error);
          end
          else begin
            drive <= source[0];
            source <= {source[30:0], source[31] ^ source[21] ^ source[1] ^ source[0]};
            if (cycle >= length) begin
              if ((scan_out[bit_index] ^ invert) != predicted[0]) begin
                if (errors == 0)
                  first_error <= cycle - length;
                errors <= errors + 1;
              end
              predicted <= {predicted[30:0], predicted[31] ^ predicted[21] ^ predicted[1] ^ predicted[0]};
              compared <= compared + 1;
            end
            cycle <= cycle + 1;
          end
        end
      end
    end
  endgenerate

  // a chain whose clock never runs prints no result
  always @(posedge clk)
    if (&done || $time > limit)
      $finish;
endmodule
