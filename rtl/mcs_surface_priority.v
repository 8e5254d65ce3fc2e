// Grant set in pointer order

module mcs_surface_priority (
  input  wire [3:0] valid,
  input  wire [5:0] conflict,
  output wire [3:0] grant
);

  // Name the pairs, lane 0 being the pointer lane
  wire free01 = !conflict[0];
  wire free02 = !conflict[1];
  wire free03 = !conflict[2];
  wire free12 = !conflict[3];
  wire free13 = !conflict[4];
  wire free23 = !conflict[5];

  // Check the sets that hold the first valid head
  wire set0123 = valid[0] & valid[1] & valid[2] & valid[3] & free01 & free02 & free03 & free12 & free13 & free23;
  wire set012 = valid[0] & valid[1] & valid[2] & free01 & free02 & free12;
  wire set013 = valid[0] & valid[1] & valid[3] & free01 & free03 & free13;
  wire set023 = valid[0] & valid[2] & valid[3] & free02 & free03 & free23;
  wire set123 = !valid[0] & valid[1] & valid[2] & valid[3] & free12 & free13 & free23;
  wire set01 = valid[0] & valid[1] & free01;
  wire set02 = valid[0] & valid[2] & free02;
  wire set03 = valid[0] & valid[3] & free03;
  wire set12 = !valid[0] & valid[1] & valid[2] & free12;
  wire set13 = !valid[0] & valid[1] & valid[3] & free13;
  wire set23 = !valid[0] & !valid[1] & valid[2] & valid[3] & free23;

  // Take the largest set, then the first in pointer order
  assign grant = set0123 ? 4'b1111 :
                 set012  ? 4'b0111 :
                 set013  ? 4'b1011 :
                 set023  ? 4'b1101 :
                 set123  ? 4'b1110 :
                 set01   ? 4'b0011 :
                 set02   ? 4'b0101 :
                 set03   ? 4'b1001 :
                 set12   ? 4'b0110 :
                 set13   ? 4'b1010 :
                 set23   ? 4'b1100 :
                 valid[0] ? 4'b0001 :
                 valid[1] ? 4'b0010 :
                 valid[2] ? 4'b0100 :
                 valid[3] ? 4'b1000 :
                 4'b0000;

endmodule
