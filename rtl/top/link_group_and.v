// AND of a per-link signal over the members of each link's deskew group.
module link_group_and (
  input  wire       quad,
  input  wire       dual,
  input  wire [3:0] member,
  output wire [3:0] result
);

  wire pair_low;
  wire pair_high;
  wire all_links;

  assign pair_low = member[0] & member[1];
  assign pair_high = member[2] & member[3];
  assign all_links = pair_low & pair_high;

  assign result[0] = quad ? all_links : (dual ? pair_low : member[0]);
  assign result[1] = quad ? all_links : (dual ? pair_low : member[1]);
  assign result[2] = quad ? all_links : (dual ? pair_high : member[2]);
  assign result[3] = quad ? all_links : (dual ? pair_high : member[3]);

endmodule
