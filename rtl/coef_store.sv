// Coefficient store

module coef_store (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            write_clk,
  input  logic            write_enable,
  input  logic [6:0]      write_address,
  input  logic [63:0]     write_data,
  input  logic [63:0]     write_mask,

  input  logic [1:0]      coef_request,
  input  logic [1:0][6:0] coef_address,
  output logic [1:0]      coef_grant,
  output logic [1:0]      coef_valid,
  output logic [63:0]     coef_data
);

  logic       last_slot;
  logic       read_enable;
  logic [6:0] read_address;
  logic [1:0] issued;

  // Alternate between the pictures when both ask
  assign coef_grant[0] = coef_request[0] & (~coef_request[1] | last_slot);
  assign coef_grant[1] = coef_request[1] & (~coef_request[0] | ~last_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_slot <= 1'b0;
    end else if (|coef_grant) begin
      last_slot <= coef_grant[1];
    end
  end

  // Issue the granted read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      issued <= '0;
      coef_valid <= '0;
    end else begin
      read_enable <= |coef_grant;
      issued <= coef_grant;
      coef_valid <= issued;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= coef_grant[1] ? coef_address[1] : coef_address[0];
  end

  // Write on the port clock and read on the core clock
  sram_128x64 u_store (
    .write_clk(write_clk),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask(write_mask),
    .read_clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(coef_data)
  );

endmodule
