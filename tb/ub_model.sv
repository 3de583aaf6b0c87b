module ub_model
  import mxu_seq_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  seed,
  input  int unsigned  read_ready_pct,
  input  int unsigned  write_ready_pct,
  input  int unsigned  done_min,
  input  int unsigned  done_max,
  input  int unsigned  done_earliest_pct,   // chance of a ub_done in the cycle after the last row is taken
  input  logic         send_stray_done,     // one ub_done with a tag that has no sent stream, the one being sent if any

  input  logic         ub_rd_valid,
  output logic         ub_rd_ready,
  input  logic [19:0]  ub_rd_addr,
  input  logic         ub_wr_valid,
  output logic         ub_wr_ready,
  input  logic [19:0]  ub_wr_addr,
  input  logic [4:0]   ub_wr_tag,
  input  logic         ub_wr_last,
  output logic         ub_done_valid,
  input  logic         ub_done_ready,
  output logic [4:0]   ub_done_tag,

  output logic         idle,
  output int unsigned  stray_dones_sent,
  output int unsigned  earliest_dones,
  output int unsigned  failures
);

  logic [31:0]  random_state;
  longint       cycle;
  int unsigned  pending_rows[int];          // UB row: accepted writes awaiting ub_done
  int           stream_rows[32][$];
  logic [31:0]  tag_open;                   // stream started and its ub_done not yet taken
  logic [31:0]  tag_sent;                   // stream's last row taken, ub_done owed
  longint       done_due[32];
  longint       last_row_cycle[32];
  logic         in_stream;
  logic [4:0]   stream_tag;
  logic         done_next;
  logic [4:0]   done_tag_next;
  logic         done_is_stray;
  logic         stray_pending;
  logic         read_ready_next;
  logic         write_ready_next;
  int unsigned  failure_count = 0;
  int unsigned  stray_count = 0;
  int unsigned  earliest_count = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL: ub: %s (cycle %0d)", message, cycle);
    failure_count <= failure_count + 1;
    $error("ub: %s", message);
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      random_state <= seed ^ 32'h5EED_0002;
      cycle <= 0;
      pending_rows.delete();
      for (int t = 0; t < 32; t++) stream_rows[t].delete();
      tag_open <= '0;
      tag_sent <= '0;
      in_stream <= 1'b0;
      stream_tag <= '0;
      done_next <= 1'b0;
      done_tag_next <= '0;
      done_is_stray <= 1'b0;
      stray_pending <= 1'b0;
      read_ready_next <= 1'b0;
      write_ready_next <= 1'b0;
      idle <= 1'b1;
    end else begin
      logic [31:0] state;
      logic [31:0] open_tags;
      logic [31:0] sent_tags;
      logic        offering;
      logic        stray;

      state = random_state;
      open_tags = tag_open;
      sent_tags = tag_sent;
      offering = done_next;
      stray = stray_pending || send_stray_done;

      // WRITES
      if (ub_wr_valid === 1'b1 && ub_wr_ready === 1'b1) begin
        if (!in_stream) begin
          if (open_tags[ub_wr_tag])
            fail($sformatf("tag %0d reused before its ub_done", ub_wr_tag));
          open_tags[ub_wr_tag] = 1'b1;
          stream_rows[ub_wr_tag].delete();
        end else if (ub_wr_tag != stream_tag) begin
          fail($sformatf("tag changed from %0d to %0d inside a write stream", stream_tag, ub_wr_tag));
        end
        stream_rows[ub_wr_tag].push_back(int'(ub_wr_addr));
        if (pending_rows.exists(int'(ub_wr_addr)))
          pending_rows[int'(ub_wr_addr)] = pending_rows[int'(ub_wr_addr)] + 1;
        else
          pending_rows[int'(ub_wr_addr)] = 1;
        in_stream <= !(ub_wr_last === 1'b1);
        stream_tag <= ub_wr_tag;
        if (ub_wr_last === 1'b1) begin
          sent_tags[ub_wr_tag] = 1'b1;
          last_row_cycle[ub_wr_tag] = cycle;
          if (done_earliest_pct != 0 && draw(state, 0, 99) < done_earliest_pct)
            done_due[ub_wr_tag] = cycle;
          else
            done_due[ub_wr_tag] = cycle + longint'(draw(state, done_min, done_max));
        end
      end

      // A read is checked after this edge's writes and before this edge's ub_done,
      // because a read of the same row may meet neither.
      if (ub_rd_valid === 1'b1 && ub_rd_ready === 1'b1) begin
        if (pending_rows.exists(int'(ub_rd_addr)) && pending_rows[int'(ub_rd_addr)] != 0)
          fail($sformatf("read of row 0x%05h taken while a write to it awaits ub_done", ub_rd_addr));
      end

      // COMPLETIONS
      if (ub_done_valid === 1'b1 && ub_done_ready === 1'b1) begin
        offering = 1'b0;
        if (done_is_stray) begin
          stray_count <= stray_count + 1;
        end else begin
          if (cycle == last_row_cycle[ub_done_tag] + 1) earliest_count <= earliest_count + 1;
          for (int i = 0; i < stream_rows[ub_done_tag].size(); i++) begin
            int row;
            row = stream_rows[ub_done_tag][i];
            pending_rows[row] = pending_rows[row] - 1;
            if (pending_rows[row] == 0) pending_rows.delete(row);
          end
          stream_rows[ub_done_tag].delete();
          open_tags[ub_done_tag] = 1'b0;
        end
      end

      if (!offering) begin
        int due_tags[$];
        due_tags.delete();
        done_is_stray <= 1'b0;
        if (stray && in_stream && !sent_tags[stream_tag]) begin
          // the tag of the stream being sent
          offering = 1'b1;
          done_tag_next <= stream_tag;
          done_is_stray <= 1'b1;
          stray = 1'b0;
        end else if (stray) begin
          // A tag with no fully sent stream; a stream still being sent may hold it.
          for (int t = 0; t < 32; t++) begin
            if (!sent_tags[t]) begin
              offering = 1'b1;
              done_tag_next <= 5'(t);
              done_is_stray <= 1'b1;
              stray = 1'b0;
              break;
            end
          end
        end else begin
          for (int t = 0; t < 32; t++)
            if (sent_tags[t] && done_due[t] <= cycle) due_tags.push_back(t);
          if (due_tags.size() != 0) begin
            int pick;
            pick = due_tags[draw(state, 0, due_tags.size() - 1)];
            offering = 1'b1;
            done_tag_next <= 5'(pick);
            sent_tags[pick] = 1'b0;
          end
        end
      end

      done_next <= offering;
      stray_pending <= stray;
      tag_open <= open_tags;
      tag_sent <= sent_tags;
      read_ready_next <= (read_ready_pct >= 100) || (draw(state, 0, 99) < read_ready_pct);
      write_ready_next <= (write_ready_pct >= 100) || (draw(state, 0, 99) < write_ready_pct);
      idle <= (open_tags == '0) && !offering && !stray;
      random_state <= state;
      cycle <= cycle + 1;
    end
  end

  // PORTS
  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ub_rd_ready <= 1'b0;
      ub_wr_ready <= 1'b0;
      ub_done_valid <= 1'b0;
      ub_done_tag <= '0;
    end else begin
      ub_rd_ready <= read_ready_next;
      ub_wr_ready <= write_ready_next;
      ub_done_valid <= done_next;
      ub_done_tag <= done_tag_next;
    end
  end

  assign failures = failure_count;
  assign stray_dones_sent = stray_count;
  assign earliest_dones = earliest_count;

endmodule
