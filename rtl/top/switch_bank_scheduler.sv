// Switch buffer bank scheduler

module switch_bank_scheduler (
  input  logic               clk,
  input  logic               rst_n,
  output logic [3:0]         phase,
  input  logic [9:0]         request,
  input  logic [9:0][7:0]    address,
  input  logic [9:0][3:0]    mask,
  input  logic [4:0][255:0]  write_data,
  output logic [9:0]         grant,
  output logic [3:0]         ram_men,
  output logic [3:0]         ram_wen,
  output logic [3:0]         ram_ren,
  output logic [3:0][7:0]    ram_addr,
  output logic [3:0][63:0]   ram_din,
  output logic [3:0]         read_valid,
  output logic [3:0][3:0]    read_client
);

  // Bank schedule. A cell's eight words are striped over the banks, word w
  // in bank w mod 4 at address {cell, w / 4}, so a window is four accesses
  // that start in bank 0 and step one bank a cycle. One window starts every
  // cycle, which makes bank conflicts impossible and gives 256 bits a cycle.
  // The 16-phase table below owns every window start: the host ingress and
  // egress get 2 of 16 (32 bits a cycle each), each degree egress 2 of 16
  // 8 cycles apart (32 bits a cycle), each degree ingress 1 of 16 (16 bits a
  // cycle). A window whose owner does not ask for it goes to the ingress
  // ports in round robin. Clients 0 to 3 are the degree ingresses, 4 the
  // host ingress, 5 to 8 the degree egresses and 9 the host egress.
  function automatic logic [3:0] slot_owner(input logic [3:0] slot);
    case (slot)
      4'd0, 4'd8:   slot_owner = 4'd4;
      4'd1, 4'd9:   slot_owner = 4'd5;
      4'd3, 4'd11:  slot_owner = 4'd6;
      4'd5, 4'd13:  slot_owner = 4'd7;
      4'd7, 4'd15:  slot_owner = 4'd8;
      4'd4, 4'd12:  slot_owner = 4'd9;
      4'd2:         slot_owner = 4'd0;
      4'd6:         slot_owner = 4'd1;
      4'd10:        slot_owner = 4'd2;
      default:      slot_owner = 4'd3;
    endcase
  endfunction

  logic [3:0]        owner;
  logic [9:0]        eligible;
  logic [2:0]        rr_next;
  logic [4:0]        rr_pick;
  logic              rr_found;
  logic [3:0]        winner;
  logic [2:0]        writer;
  logic              win_valid;
  logic [2:0]        rr_pointer;

  // chosen window, one cycle after the choice
  logic              sel_valid;
  logic              sel_write;
  logic [3:0]        sel_client;
  logic [2:0]        sel_writer;
  logic [7:0]        sel_addr;
  logic [3:0]        sel_mask;

  logic              stage_valid  [1:3];
  logic              stage_write  [1:3];
  logic [3:0]        stage_mask   [1:3];
  logic [7:0]        stage_addr   [1:3];
  logic [3:0]        stage_client [1:3];
  logic [2:0][63:0]  stage1_data;
  logic [1:0][63:0]  stage2_data;
  logic [63:0]       stage3_data;

  logic [3:0]        tag_valid  [0:2];
  logic [3:0][3:0]   tag_client [0:2];

  // count phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 4'd0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  // pick the owner, or an ingress in round robin
  assign owner    = slot_owner(phase);
  assign eligible = request & ~grant;

  always_comb begin
    rr_pick  = 5'd0;
    rr_found = 1'b0;
    rr_next  = rr_pointer;
    for (int k = 0; k < 5; k++) begin
      int index;
      index = (int'(rr_pointer) + k) % 5;
      if (!rr_found && eligible[index]) begin
        rr_found       = 1'b1;
        rr_pick[index] = 1'b1;
        rr_next        = 3'((index + 1) % 5);
      end
    end
  end

  always_comb begin
    winner    = owner;
    win_valid = eligible[owner];
    if (!eligible[owner]) begin
      win_valid = rr_found;
      winner    = 4'd0;
      for (int k = 0; k < 5; k++) begin
        if (rr_pick[k]) begin
          winner = 4'(k);
        end
      end
    end
  end

  assign writer = (winner < 4'd5) ? winner[2:0] : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant      <= '0;
      rr_pointer <= 3'd0;
    end else begin
      grant <= '0;
      if (win_valid) begin
        grant[winner] <= 1'b1;
      end
      if (win_valid && !eligible[owner]) begin
        rr_pointer <= rr_next;
      end
    end
  end

  // Register the choice before the window's address and data are selected.
  // The clients hold both for several cycles after their grant.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_valid  <= 1'b0;
      sel_write  <= 1'b0;
      sel_client <= 4'd0;
      sel_writer <= 3'd0;
    end else begin
      sel_valid  <= win_valid;
      sel_write  <= winner < 4'd5;
      sel_client <= winner;
      sel_writer <= writer;
    end
  end

  assign sel_addr = address[sel_client];
  assign sel_mask = mask[sel_client];

  // step window control through the banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 3; s++) begin
        stage_valid[s]  <= 1'b0;
        stage_write[s]  <= 1'b0;
        stage_mask[s]   <= 4'd0;
        stage_client[s] <= 4'd0;
      end
    end else begin
      stage_valid[1]  <= sel_valid;
      stage_write[1]  <= sel_write;
      stage_mask[1]   <= sel_mask;
      stage_client[1] <= sel_client;
      for (int s = 2; s <= 3; s++) begin
        stage_valid[s]  <= stage_valid[s-1];
        stage_write[s]  <= stage_write[s-1];
        stage_mask[s]   <= stage_mask[s-1];
        stage_client[s] <= stage_client[s-1];
      end
    end
  end

  // carry window address and write data
  always_ff @(posedge clk) begin
    stage_addr[1] <= sel_addr;
    stage_addr[2] <= stage_addr[1];
    stage_addr[3] <= stage_addr[2];
    stage1_data   <= write_data[sel_writer][191:0];
    stage2_data   <= stage1_data[1:0];
    stage3_data   <= stage2_data[0];
  end

  // register the bank controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_men <= 4'd0;
      ram_wen <= 4'd0;
      ram_ren <= 4'd0;
    end else begin
      ram_men[0] <= sel_valid && sel_mask[0];
      ram_wen[0] <= sel_valid && sel_mask[0] && sel_write;
      ram_ren[0] <= sel_valid && sel_mask[0] && !sel_write;
      for (int b = 1; b < 4; b++) begin
        ram_men[b] <= stage_valid[b] && stage_mask[b][b];
        ram_wen[b] <= stage_valid[b] && stage_mask[b][b] && stage_write[b];
        ram_ren[b] <= stage_valid[b] && stage_mask[b][b] && !stage_write[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    ram_addr[0] <= sel_addr;
    ram_din[0]  <= write_data[sel_writer][255:192];
    ram_addr[1] <= stage_addr[1];
    ram_din[1]  <= stage1_data[2];
    ram_addr[2] <= stage_addr[2];
    ram_din[2]  <= stage2_data[1];
    ram_addr[3] <= stage_addr[3];
    ram_din[3]  <= stage3_data;
  end

  // follow reads to the wrapper outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        tag_valid[s]  <= 4'd0;
        tag_client[s] <= '0;
      end
    end else begin
      tag_valid[0][0]  <= sel_valid && sel_mask[0] && !sel_write;
      tag_client[0][0] <= sel_client;
      for (int b = 1; b < 4; b++) begin
        tag_valid[0][b]  <= stage_valid[b] && stage_mask[b][b] && !stage_write[b];
        tag_client[0][b] <= stage_client[b];
      end
      for (int s = 1; s < 3; s++) begin
        tag_valid[s]  <= tag_valid[s-1];
        tag_client[s] <= tag_client[s-1];
      end
    end
  end

  assign read_valid  = tag_valid[2];
  assign read_client = tag_client[2];

endmodule
