// Formal stand-in of the FIFO macro for chan_lane_miter. Each copy keeps only the word at the
// miter's symbolic address, and a read of any other address returns the miter's shared free
// word. Because the address is any constant, a proof with it covers every address.
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);
  logic [63:0] watched;

  always_ff @(posedge wclk) begin
    if (wen_in && waddr_in == chan_lane_miter.symbolic_address) begin
      watched <= (watched & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (raddr_in == chan_lane_miter.symbolic_address) ? watched : chan_lane_miter.other_word;
    end
  end
endmodule
