// Page pair

module rudp_page_pair (
  input  logic         clk,
  input  logic         rst,
  input  logic         write_enable,
  input  logic         write_copy,
  input  logic [7:0]   write_address,
  input  logic [239:0] write_data,
  input  logic         read_enable,
  input  logic         read_copy,
  input  logic [7:0]   read_address,
  input  logic [1:0]   read_lane,
  output logic [59:0]  read_tone
);

  logic [1:0]        write_here;
  logic [1:0]        read_here;
  logic [1:0][7:0]   address;
  logic [1:0][255:0] read_data;
  logic [3:0]        lane_copy_late;
  logic [3:0]        lane_late;
  logic [3:0][59:0]  lane_tone;

  // Steer ports to copies
  for (genvar p = 0; p < 2; p++) begin : gen_copy
    assign write_here[p] = write_enable & (write_copy == p);
    assign read_here[p] = read_enable & (read_copy == p);
    assign address[p] = write_here[p] ? write_address : read_address;
  end

  rudp_page_ram u_page_p0 (
    .clk          (clk),
    .chip_enable  (write_here[0] | read_here[0]),
    .write_enable (write_here[0]),
    .address      (address[0]),
    .write_data   ({16'd0, write_data}),
    .read_data    (read_data[0])
  );

  rudp_page_ram u_page_p1 (
    .clk          (clk),
    .chip_enable  (write_here[1] | read_here[1]),
    .write_enable (write_here[1]),
    .address      (address[1]),
    .write_data   ({16'd0, write_data}),
    .read_data    (read_data[1])
  );

  // Select copy and lane
  // Each lane has its own copy and lane select flops, so that no select net
  // runs from the bank to all 240 muxes beside the return registers.
  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    always_ff @(posedge clk) begin
      lane_late[lane] <= read_lane == lane;
      lane_copy_late[lane] <= read_copy & (read_lane == lane);
    end

    assign lane_tone[lane] = lane_copy_late[lane] ? read_data[1][lane * 60 +: 60] : read_data[0][lane * 60 +: 60];
  end

  always_comb begin
    read_tone = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_late[lane])
        read_tone = lane_tone[lane];
    end
  end

  // Check copy collision
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(write_here[0] & read_here[0]) && !(write_here[1] & read_here[1]))
        else $error("%m: copy %0d written and read in one cycle", write_copy);
  end

endmodule
