// Obs-domain status registers.
module config_obs
  import albacore_pkg::*;
#(
  parameter int NUM_BANDS = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       request,
  input  logic                       write,
  input  logic [10:0]                address,
  input  logic [31:0]                write_data,
  output logic                       response,
  output logic [31:0]                read_data,
  output logic                       error,

  input  logic                       obs_restart,
  input  logic [NUM_BANDS-1:0][15:0] obs_index,
  input  logic [27:0]                obs_sample
);

  localparam logic [10:0] STATUS_ADDRESS = REG_OBS_STATUS[10:0];
  localparam logic [10:0] INDEX_ADDRESS = REG_OBS_INDEX[10:0];
  localparam logic [10:0] SAMPLE_ADDRESS = REG_OBS_SAMPLE[10:0];

  // ALIGNMENT
  logic aligned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
    end else if (obs_restart) begin
      aligned <= 1'b1;
    end
  end

  // CAPTURED ACCESS
  logic        access;
  logic        access_write;
  logic [10:0] access_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      access_write <= write;
      access_address <= address;
    end
  end

  // READ
  logic [31:0] value;
  logic        mapped;

  always_comb begin
    mapped = 1'b1;
    case (access_address)
      STATUS_ADDRESS: value = {31'd0, aligned};
      INDEX_ADDRESS:  value = {16'd0, obs_index[0]};
      SAMPLE_ADDRESS: value = {{2{obs_sample[27]}}, obs_sample[27:14], {2{obs_sample[13]}}, obs_sample[13:0]};
      default: begin
        value = '0;
        mapped = 1'b0;
      end
    endcase
  end

  // RESPONSE
  // Every obs register is read-only, so a write ends with an error and changes nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response <= 1'b0;
    end else begin
      response <= access;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      error <= access_write || !mapped;
      read_data <= (access_write || !mapped) ? '0 : value;
    end
  end

endmodule
