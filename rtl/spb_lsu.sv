// Load-store unit: request port, load slots, return queue, credits and link state.
module spb_lsu
  import spb_part_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   core_rst_n,   // reset port, one edge ahead of rst_n
  input  logic                   scan_en,

  // PORT
  output logic                   ls_out_valid,
  output logic [11:0]            ls_out_tag,
  output logic [63:0]            ls_out_data,
  input  logic                   ls_out_credit,
  input  logic                   ls_in_valid,
  input  logic [9:0]             ls_in_tag,
  input  logic [63:0]            ls_in_data,
  output logic                   ls_in_credit,
  output logic                   ls_up,
  input  logic                   ls_peer_up,
  output logic                   fault_lost,
  output logic                   fault_stray,

  // SOURCE READS
  output logic                   link_down,
  output logic                   port_credit,
  output logic                   load_slot_free,
  input  logic                   read,
  input  port_read_t             info,
  output logic                   first_sent,
  input  logic [BANKS-1:0][63:0] bank_data,

  // BANK WRITE
  output write_request_t         write_request,
  input  logic                   write_grant,

  // RELEASES
  input  logic                   load_release_full,
  output logic                   load_release_set,
  output logic [7:0]             load_release_tag,
  output logic                   store_release_set,
  output logic [7:0]             store_release_tag
);

  localparam int SLOT  = $clog2(LOAD_SLOTS);
  localparam int ENTRY = $clog2(RETURN_QUEUE);

  // INPUT REGISTERS
  logic        peer_up;
  logic        in_valid;
  logic [9:0]  in_tag;
  logic [63:0] in_data;
  logic        credit_in;
  logic        in_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peer_up <= 1'b0;
      in_valid <= 1'b0;
      credit_in <= 1'b0;
    end else begin
      peer_up <= ls_peer_up;
      in_valid <= ls_in_valid;
      credit_in <= ls_out_credit;
    end
  end

  spb_icg u_in_icg (
    .clk       (clk),
    .enable    (ls_in_valid),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_tag <= ls_in_tag;
    in_data <= ls_in_data;
  end

  assign link_down = !peer_up;

  // PORT LEVELS
  // The port outputs have their own link-up registers, which also take the
  // reset port. They fall in the first cycle of reset with no gate on the
  // partition's reset net, whose tree reaches every unit.
  logic port_up;   // peer_up while the partition is out of reset

  always_ff @(posedge clk) begin
    ls_up <= core_rst_n;
    port_up <= core_rst_n && rst_n && ls_peer_up;
  end

  // REQUEST CREDITS
  // A credit is spent when the source beat is read, three cycles before the
  // beat leaves, and all credits are dropped while the neighbor is down. The
  // count is taken down one cycle after the read, from the first pipeline
  // stage, which keeps the bank grant out of the counter.
  logic [3:0] credits;
  logic       stage1_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || !peer_up) begin
      credits <= '0;
    end else begin
      credits <= credits + 4'(credit_in) - 4'(stage1_valid);
    end
  end

  assign port_credit = peer_up && credits != '0 && !(stage1_valid && credits == 4'd1);

  // REQUEST PIPELINE
  // Each stage drops its beat in a cycle where the neighbor is seen down,
  // so no beat read before a loss leaves after it.
  logic [11:0]      stage1_tag;
  logic [BANKS-1:0] stage1_bank;
  logic             stage2_valid;
  logic [11:0]      stage2_tag;
  logic [BANKS-1:0] stage2_bank;
  logic             request_valid;
  logic [11:0]      request_tag;
  logic [63:0]      request_data;
  logic [63:0]      beat_data;
  logic             request_clk;
  logic             sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      stage1_valid <= read;
      stage2_valid <= stage1_valid && peer_up;
      request_valid <= stage2_valid && peer_up;
    end
  end

  always_ff @(posedge clk) begin
    stage1_tag <= {info.kind, info.warp, info.target, info.beat};
    stage1_bank <= info.bank;
    stage2_tag <= stage1_tag;
    stage2_bank <= stage1_bank;
    request_tag <= stage2_tag;
  end

  always_comb begin
    beat_data = '0;
    for (int k = 0; k < BANKS; k++) begin
      beat_data = beat_data | ({64{stage2_bank[k]}} & bank_data[k]);
    end
  end

  spb_icg u_request_icg (
    .clk       (clk),
    .enable    (stage2_valid),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_data <= beat_data;
  end

  assign sent = request_valid && peer_up;
  assign ls_out_valid = request_valid && port_up;
  assign ls_out_tag = request_tag;
  assign ls_out_data = request_data;

  logic [1:0] sent_kind;
  logic [1:0] sent_beat;

  assign sent_kind = request_tag[11:10];
  assign sent_beat = request_tag[1:0];
  assign first_sent = sent && sent_beat == 2'd0 && sent_kind != spb_pkg::LS_STORE_DATA;

  // RETURN BEATS
  logic                  arrived;
  logic                  credit_held;
  logic [LOAD_SLOTS-1:0] match;
  logic                  take;
  logic                  stray;
  logic [SLOT-1:0]       take_slot;
  logic [3:0]            beat_bit;
  logic                  take_last;

  // LOAD SLOTS
  // A load holds a slot from its first request beat until its release.
  // The return queue counts the beats of each slot that wait in it, so a
  // lost load is released once its queued beats are written.
  logic [LOAD_SLOTS-1:0]        slot_valid;
  logic [LOAD_SLOTS-1:0]        slot_lost;
  logic [LOAD_SLOTS-1:0][3:0]   slot_returned;
  logic [LOAD_SLOTS-1:0][2:0]   slot_queued;
  logic [LOAD_SLOTS-1:0][7:0]   slot_target;
  logic                         open_slot;
  logic [LOAD_SLOTS-1:0]        new_slot;
  logic [LOAD_SLOTS-1:0]        outstanding;
  logic [LOAD_SLOTS-1:0]        lost_done;
  logic [LOAD_SLOTS-1:0]        lost_pick;
  logic [SLOT-1:0]              lost_index;

  assign open_slot = sent && sent_kind == spb_pkg::LS_LOAD_ADDR && sent_beat == 2'd0;
  assign new_slot = ~slot_valid & (slot_valid + LOAD_SLOTS'(1));
  assign load_slot_free = !(&slot_valid);

  for (genvar s = 0; s < LOAD_SLOTS; s++) begin : gen_slot
    logic       slot_clk;
    logic [7:0] target;

    spb_icg u_icg (
      .clk       (clk),
      .enable    (open_slot && new_slot[s]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      target <= request_tag[9:2];
    end

    assign slot_target[s] = target;

    assign match[s] = slot_valid[s] && !slot_lost[s] && slot_target[s] == in_tag[9:2]
                   && !slot_returned[s][in_tag[1:0]];
    assign outstanding[s] = slot_valid[s] && !slot_lost[s] && slot_returned[s] != 4'hf;
    assign lost_done[s] = slot_valid[s] && slot_lost[s] && slot_queued[s] == '0;
  end

  assign arrived = in_valid && peer_up;
  assign take = arrived && credit_held && |match;
  assign stray = arrived && !take;
  assign beat_bit = 4'(1) << in_tag[1:0];

  always_comb begin
    take_slot = '0;
    lost_index = '0;
    for (int s = LOAD_SLOTS - 1; s >= 0; s--) begin
      if (match[s]) begin
        take_slot = SLOT'(s);
      end
      if (lost_done[s]) begin
        lost_index = SLOT'(s);
      end
    end
  end

  assign take_last = (slot_returned[take_slot] | beat_bit) == 4'hf;

  // RETURN QUEUE
  logic [ENTRY-1:0]        write_pointer;
  logic [RETURN_QUEUE-1:0] read_select;
  logic [ENTRY:0]          count;
  logic [13:0]             head_meta;
  logic [63:0]             head_data;
  logic [2:0]              head_warp;
  logic [4:0]              head_rd;
  logic [1:0]              head_beat;
  logic [SLOT-1:0]         head_slot;
  logic                    head_last;
  logic                    pop;
  logic                    completed;

  spb_entry_store #(
    .DEPTH (RETURN_QUEUE),
    .WIDTH (14)
  ) u_meta (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (take),
    .write_index (write_pointer),
    .write_data  ({in_tag, take_slot, take_last}),
    .read_select (read_select),
    .read_data   (head_meta)
  );

  spb_entry_store #(
    .DEPTH (RETURN_QUEUE),
    .WIDTH (64)
  ) u_data (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (take),
    .write_index (write_pointer),
    .write_data  (in_data),
    .read_select (read_select),
    .read_data   (head_data)
  );

  assign {head_warp, head_rd, head_beat, head_slot, head_last} = head_meta;

  assign write_request.valid = count != '0 && !(head_last && load_release_full);
  assign write_request.bank = head_rd[1:0];
  assign write_request.row = {head_warp, head_rd[4:2], head_beat};
  assign write_request.data = head_data;

  assign pop = write_grant;
  assign completed = pop && head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= RETURN_QUEUE'(1);
      count <= '0;
    end else begin
      write_pointer <= write_pointer + ENTRY'(take);
      if (pop) begin
        read_select <= {read_select[RETURN_QUEUE-2:0], read_select[RETURN_QUEUE-1]};
      end
      count <= count + (ENTRY+1)'(take) - (ENTRY+1)'(pop);
    end
  end

  // LOAD RELEASES
  // A completed load goes first. A lost load whose queued beats are all
  // written is released when the held load release is free.
  assign lost_pick = (!completed && !load_release_full) ? (lost_done & (~lost_done + LOAD_SLOTS'(1))) : '0;
  assign load_release_set = completed || |lost_pick;
  assign load_release_tag = completed ? {head_warp, head_rd} : slot_target[lost_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_lost <= '0;
      slot_returned <= '0;
      slot_queued <= '0;
    end else begin
      for (int s = 0; s < LOAD_SLOTS; s++) begin
        if (open_slot && new_slot[s]) begin
          slot_valid[s] <= 1'b1;
          slot_lost[s] <= 1'b0;
          slot_returned[s] <= '0;
          slot_queued[s] <= '0;
        end else begin
          if (take && take_slot == SLOT'(s)) begin
            slot_returned[s] <= slot_returned[s] | beat_bit;
          end
          slot_queued[s] <= slot_queued[s] + 3'(take && take_slot == SLOT'(s)) - 3'(pop && head_slot == SLOT'(s));
          if (link_down && outstanding[s]) begin
            slot_lost[s] <= 1'b1;
          end
          if ((completed && head_slot == SLOT'(s)) || lost_pick[s]) begin
            slot_valid[s] <= 1'b0;
          end
        end
      end
    end
  end

  // RETURN CREDITS
  // One credit is granted a cycle for each entry that is neither filled nor
  // already granted. A beat that uses a credit but is dropped frees it again.
  // A pulse is not shown in a cycle where the neighbor is seen down, since
  // the count it added is dropped at the next edge.
  // The count rises at the edge that loads the pulse, but the neighbor can
  // spend that credit only on a beat sampled two edges later. A beat is
  // therefore judged against the count less the pulse on the port and the
  // one before it.
  logic [ENTRY:0] granted;
  logic           grant_credit;
  logic           credit_pulse;
  logic           credit_pulse_previous;   // pulse of the previous cycle

  assign credit_held = granted > (ENTRY+1)'(credit_pulse) + (ENTRY+1)'(credit_pulse_previous);
  assign grant_credit = peer_up && (count + granted) != (ENTRY+1)'(RETURN_QUEUE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= 1'b0;
      credit_pulse_previous <= 1'b0;
      granted <= '0;
    end else begin
      credit_pulse <= grant_credit;
      credit_pulse_previous <= credit_pulse;
      if (!peer_up) begin
        granted <= '0;
      end else begin
        granted <= granted + (ENTRY+1)'(grant_credit) - (ENTRY+1)'(arrived && credit_held);
      end
    end
  end

  assign ls_in_credit = credit_pulse && port_up;

  // STORES
  // A store is released when the last beat of rb is read. A store that has
  // sent its first beat but not its last is lost with the link, and is
  // released then if it was not released before.
  logic       store_active;
  logic       store_released;
  logic [7:0] store_target;
  logic       store_first;
  logic       store_done;
  logic       store_read_last;
  logic       store_clk;

  assign store_first = sent && sent_kind == spb_pkg::LS_STORE_ADDR && sent_beat == 2'd0;
  assign store_done = sent && sent_kind == spb_pkg::LS_STORE_DATA && sent_beat == 2'd3;
  assign store_read_last = read && info.kind == spb_pkg::LS_STORE_DATA && info.last;

  spb_icg u_store_icg (
    .clk       (clk),
    .enable    (store_first),
    .scan_en   (scan_en),
    .gated_clk (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_target <= request_tag[9:2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_active <= 1'b0;
      store_released <= 1'b0;
    end else begin
      store_active <= store_first || (store_active && !store_done && !link_down);
      store_released <= !store_first && (store_released || store_read_last);
    end
  end

  assign store_release_set = store_read_last || (link_down && store_active && !store_released);
  assign store_release_tag = store_read_last ? {info.warp, info.target} : store_target;

  // FAULTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_lost <= 1'b0;
      fault_stray <= 1'b0;
    end else begin
      fault_lost <= link_down && (|outstanding || store_active);
      fault_stray <= stray;
    end
  end

endmodule
