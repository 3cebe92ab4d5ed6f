// Phase accumulator with a folded quarter-wave sine table.
module nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        restart,
  input  logic [31:0] new_word,
  output logic [15:0] cosine,
  output logic [15:0] sine
);

  // Entry a is round(32767 * sin(2 pi (a + 0.5) / 1024)), printed by
  // tests/unit/carrier_path/carrier_model.py --table.
  localparam logic [14:0] QUARTER_WAVE [256] = '{
    15'd101, 15'd302, 15'd503, 15'd704, 15'd905, 15'd1106, 15'd1307, 15'd1507,
    15'd1708, 15'd1909, 15'd2110, 15'd2310, 15'd2511, 15'd2711, 15'd2911, 15'd3112,
    15'd3312, 15'd3512, 15'd3712, 15'd3911, 15'd4111, 15'd4310, 15'd4509, 15'd4708,
    15'd4907, 15'd5106, 15'd5305, 15'd5503, 15'd5701, 15'd5899, 15'd6096, 15'd6294,
    15'd6491, 15'd6688, 15'd6885, 15'd7081, 15'd7277, 15'd7473, 15'd7669, 15'd7864,
    15'd8059, 15'd8254, 15'd8448, 15'd8642, 15'd8836, 15'd9030, 15'd9223, 15'd9416,
    15'd9608, 15'd9800, 15'd9992, 15'd10183, 15'd10374, 15'd10564, 15'd10754, 15'd10944,
    15'd11133, 15'd11322, 15'd11511, 15'd11699, 15'd11886, 15'd12074, 15'd12260, 15'd12446,
    15'd12632, 15'd12817, 15'd13002, 15'd13187, 15'd13370, 15'd13554, 15'd13736, 15'd13919,
    15'd14101, 15'd14282, 15'd14462, 15'd14643, 15'd14822, 15'd15001, 15'd15180, 15'd15358,
    15'd15535, 15'd15712, 15'd15888, 15'd16063, 15'd16238, 15'd16413, 15'd16586, 15'd16759,
    15'd16932, 15'd17104, 15'd17275, 15'd17445, 15'd17615, 15'd17784, 15'd17953, 15'd18121,
    15'd18288, 15'd18454, 15'd18620, 15'd18785, 15'd18950, 15'd19113, 15'd19276, 15'd19438,
    15'd19600, 15'd19761, 15'd19921, 15'd20080, 15'd20238, 15'd20396, 15'd20553, 15'd20709,
    15'd20865, 15'd21019, 15'd21173, 15'd21326, 15'd21479, 15'd21630, 15'd21781, 15'd21930,
    15'd22079, 15'd22227, 15'd22375, 15'd22521, 15'd22667, 15'd22812, 15'd22956, 15'd23099,
    15'd23241, 15'd23382, 15'd23522, 15'd23662, 15'd23801, 15'd23938, 15'd24075, 15'd24211,
    15'd24346, 15'd24480, 15'd24613, 15'd24746, 15'd24877, 15'd25007, 15'd25137, 15'd25265,
    15'd25393, 15'd25519, 15'd25645, 15'd25770, 15'd25893, 15'd26016, 15'd26138, 15'd26259,
    15'd26378, 15'd26497, 15'd26615, 15'd26732, 15'd26848, 15'd26962, 15'd27076, 15'd27189,
    15'd27300, 15'd27411, 15'd27521, 15'd27629, 15'd27737, 15'd27843, 15'd27949, 15'd28053,
    15'd28157, 15'd28259, 15'd28360, 15'd28460, 15'd28560, 15'd28658, 15'd28755, 15'd28850,
    15'd28945, 15'd29039, 15'd29131, 15'd29223, 15'd29313, 15'd29403, 15'd29491, 15'd29578,
    15'd29664, 15'd29749, 15'd29832, 15'd29915, 15'd29997, 15'd30077, 15'd30156, 15'd30234,
    15'd30311, 15'd30387, 15'd30462, 15'd30535, 15'd30607, 15'd30679, 15'd30749, 15'd30818,
    15'd30885, 15'd30952, 15'd31017, 15'd31082, 15'd31145, 15'd31206, 15'd31267, 15'd31327,
    15'd31385, 15'd31442, 15'd31498, 15'd31553, 15'd31607, 15'd31659, 15'd31710, 15'd31760,
    15'd31809, 15'd31857, 15'd31903, 15'd31949, 15'd31993, 15'd32036, 15'd32077, 15'd32118,
    15'd32157, 15'd32195, 15'd32232, 15'd32267, 15'd32302, 15'd32335, 15'd32367, 15'd32397,
    15'd32427, 15'd32455, 15'd32482, 15'd32508, 15'd32533, 15'd32556, 15'd32578, 15'd32599,
    15'd32619, 15'd32637, 15'd32655, 15'd32671, 15'd32685, 15'd32699, 15'd32711, 15'd32722,
    15'd32732, 15'd32741, 15'd32748, 15'd32755, 15'd32759, 15'd32763, 15'd32766, 15'd32767
  };

  logic [31:0] phase;
  logic [31:0] word;
  logic [9:0]  index;
  logic [7:0]  sine_address;
  logic [7:0]  cosine_address;
  logic        sine_negative;
  logic        cosine_negative;

  // ACCUMULATOR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      word <= '0;
    end else if (advance) begin
      if (restart) begin
        phase <= new_word;
        word <= new_word;
      end else begin
        phase <= phase + word;
      end
    end
  end

  // QUADRANT FOLDING
  assign index = (advance && restart) ? 10'd0 : phase[31:22];

  // cos(i) is sin(i + 256): its quadrant is one ahead of the sine's.
  // The pipeline resets to phase zero, so that a product with the phasor is known from reset on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sine_address <= 8'd0;
      sine_negative <= 1'b0;
      cosine_address <= 8'd255;
      cosine_negative <= 1'b0;
    end else begin
      sine_address <= index[7:0] ^ {8{index[8]}};
      sine_negative <= index[9];
      cosine_address <= index[7:0] ^ {8{~index[8]}};
      cosine_negative <= index[9] ^ index[8];
    end
  end

  // TABLE AND SIGN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sine <= 16'd0;
      cosine <= 16'd32767;
    end else begin
      sine <= sine_negative ? -{1'b0, QUARTER_WAVE[sine_address]} : {1'b0, QUARTER_WAVE[sine_address]};
      cosine <= cosine_negative ? -{1'b0, QUARTER_WAVE[cosine_address]} : {1'b0, QUARTER_WAVE[cosine_address]};
    end
  end

endmodule
