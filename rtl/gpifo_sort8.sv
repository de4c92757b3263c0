// Eight-entry odd-even merge sorting network in two pipeline stages.
module gpifo_sort8 #(
  parameter int WIDTH = 33,
  parameter int KEY_W = 17                 // key is the top KEY_W bits, ascending
) (
  input  logic             clk,
  input  logic             advance,
  input  logic [WIDTH-1:0] in_words [8],
  output logic [WIDTH-1:0] out_words [8]
);

  logic [WIDTH-1:0] layer1 [8];
  logic [WIDTH-1:0] layer2 [8];
  logic [WIDTH-1:0] layer3 [8];
  logic [WIDTH-1:0] middle [8];
  logic [WIDTH-1:0] layer4 [8];
  logic [WIDTH-1:0] layer5 [8];
  logic [WIDTH-1:0] layer6 [8];

  function automatic logic greater(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b);
    return a[WIDTH-1 -: KEY_W] > b[WIDTH-1 -: KEY_W];
  endfunction

  // FIRST STAGE
  always_comb begin
    layer1 = in_words;
    for (int i = 0; i < 8; i += 2) begin
      if (greater(in_words[i], in_words[i+1])) begin
        layer1[i] = in_words[i+1];
        layer1[i+1] = in_words[i];
      end
    end

    layer2 = layer1;
    for (int i = 0; i < 8; i += 4) begin
      for (int j = 0; j < 2; j++) begin
        if (greater(layer1[i+j], layer1[i+j+2])) begin
          layer2[i+j] = layer1[i+j+2];
          layer2[i+j+2] = layer1[i+j];
        end
      end
    end
  end

  // The third layer of the four-entry sorts is taken after the register. Its inputs in the
  // split engine come through the sample select, which left too little of the cycle for three.
  always_ff @(posedge clk) begin
    if (advance)
      middle <= layer2;
  end

  // SECOND STAGE
  always_comb begin
    layer3 = middle;
    for (int i = 1; i < 8; i += 4) begin
      if (greater(middle[i], middle[i+1])) begin
        layer3[i] = middle[i+1];
        layer3[i+1] = middle[i];
      end
    end
    layer4 = layer3;
    for (int i = 0; i < 4; i++) begin
      if (greater(layer3[i], layer3[i+4])) begin
        layer4[i] = layer3[i+4];
        layer4[i+4] = layer3[i];
      end
    end

    layer5 = layer4;
    for (int i = 2; i < 4; i++) begin
      if (greater(layer4[i], layer4[i+2])) begin
        layer5[i] = layer4[i+2];
        layer5[i+2] = layer4[i];
      end
    end

    layer6 = layer5;
    for (int i = 1; i < 7; i += 2) begin
      if (greater(layer5[i], layer5[i+1])) begin
        layer6[i] = layer5[i+1];
        layer6[i+1] = layer5[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance)
      out_words <= layer6;
  end

endmodule
