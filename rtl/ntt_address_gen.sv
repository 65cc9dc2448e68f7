// Bank address generator

module ntt_address_gen
  import ntt_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  input  logic            ingress_write,
  input  logic            ingress_set,
  input  logic [8:0]      ingress_index,

  input  logic            read_active,
  input  logic            read_set,
  input  logic [10:0]     read_count,

  input  logic            write_active,
  input  logic            write_set,
  input  logic [10:0]     write_count,

  input  logic            egress_active,
  input  logic            egress_set,
  input  logic [8:0]      egress_count,

  output logic [1:0][3:0] bank_enable,
  output logic [1:0][3:0] bank_write,
  output logic [1:0][3:0] bank_from_transform,
  output logic [1:0][3:0] bank_upper_word,
  output logic [1:0][3:0][7:0] bank_address
);

  logic [1:0] read_pass;
  logic [5:0] read_group;
  logic       read_pair;
  logic [1:0] read_phase;
  logic [1:0] read_rotation;
  logic [1:0] write_pass;
  logic [5:0] write_group;
  logic       write_pair;
  logic [1:0] write_phase;
  logic [1:0] write_rotation;
  logic [1:0] ingress_bank;
  logic [1:0] egress_bank;
  logic [1:0][3:0] bank_conflict;

  // decode the transform schedule: position, column pair and phase
  assign read_pass = read_count[10:9];
  assign read_group = read_count[8:3];
  assign read_pair = read_count[2];
  assign read_phase = read_count[1:0];
  assign read_rotation = group_rotation(read_group, read_pair);

  assign write_pass = write_count[10:9];
  assign write_group = write_count[8:3];
  assign write_pair = write_count[2];
  assign write_phase = write_count[1:0];
  assign write_rotation = group_rotation(write_group, write_pair);

  assign ingress_bank = element_bank(ingress_index, 1'b0);
  assign egress_bank = element_bank(egress_count, 1'b0);

  // one request for each bank of each set
  always_comb begin
    for (int set = 0; set < 2; set++) begin
      for (int bank = 0; bank < 4; bank++) begin
        logic [1:0] bank_id;
        logic [2:0] read_k;
        logic [2:0] write_k;
        logic       ingress_hit;
        logic       read_hit;
        logic       write_hit;
        logic       egress_hit;
        logic       ingress_upper;
        logic       egress_upper;

        bank_id = 2'(bank);

        // reads take banks 0 and 1 or 2 and 3 by phase; writes the other two
        read_k = {read_phase[1], bank_id - read_rotation};
        write_k = {write_phase[1], bank_id - write_rotation};
        read_hit = read_active & (read_set == set[0]) & (bank_id[1] == read_phase[0]);
        write_hit = write_active & (write_set == set[0]) & (bank_id[1] != write_phase[0]);

        // a beat's two words sit two banks apart
        ingress_upper = (bank_id == ingress_bank + 2'd2);
        egress_upper = (bank_id == egress_bank + 2'd2);
        ingress_hit = ingress_write & (ingress_set == set[0]) & ((bank_id == ingress_bank) | ingress_upper);
        egress_hit = egress_active & (egress_set == set[0]) & ((bank_id == egress_bank) | egress_upper);

        bank_enable[set][bank] = ingress_hit | read_hit | write_hit | egress_hit;
        bank_conflict[set][bank] = (32'(ingress_hit) + 32'(read_hit) + 32'(write_hit) + 32'(egress_hit)) > 1;
        bank_write[set][bank] = ingress_hit | write_hit;
        bank_from_transform[set][bank] = write_hit;
        bank_upper_word[set][bank] = ingress_upper;

        if (ingress_hit) begin
          bank_address[set][bank] = element_address(ingress_index, ingress_upper);
        end
        else if (read_hit) begin
          bank_address[set][bank] = group_address(read_pass, read_group, read_pair, read_k);
        end
        else if (write_hit) begin
          bank_address[set][bank] = group_address(write_pass, write_group, write_pair, write_k);
        end
        else begin
          bank_address[set][bank] = element_address(egress_count, egress_upper);
        end
      end
    end
  end

  // a single-port bank never sees two requests in one cycle
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (bank_conflict == '0) else $error("two requests for one bank in one cycle");
    end
  end

endmodule
