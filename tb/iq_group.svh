// Dispatch group

class iq_group;
  int id;
  int not_before;
  bit valid[4];
  bit cfg[4];
  int uid[4];
  bit [63:0] payload[4];
  bit [3:0] junk_src1_valid;
  bit [3:0] junk_src2_valid;
  bit [31:0] junk_src1_tag;
  bit [31:0] junk_src2_tag;
  bit [3:0] junk_long1;
  bit [3:0] junk_long2;
  bit [3:0] junk_dst_valid;
  bit [31:0] junk_dst_tag;
  bit [7:0] junk_class;
  bit [35:0] junk_age;
  int accepted;

  function new(int group_id);
    id = group_id;
    not_before = 0;
    accepted = -1;
    for (int s = 0; s < 4; s++) begin
      valid[s] = 0;
      cfg[s] = 0;
      uid[s] = -1;
      payload[s] = '0;
    end
  endfunction

  function bit has_cfg();
    for (int s = 0; s < 4; s++) if (valid[s] && cfg[s]) return 1;
    return 0;
  endfunction

  function int count();
    int n;
    n = 0;
    for (int s = 0; s < 4; s++) n += valid[s];
    return n;
  endfunction
endclass
