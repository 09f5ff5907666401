// Writes in flight in the slice, by line buffer entry, with the rekey check against their key IDs.
module mee_order_table (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       open_valid,            // write accepted
  input  logic [5:0] open_entry,
  input  logic [6:0] open_key_id,
  input  logic       close_valid,           // write answered without DRAM request
  input  logic [5:0] close_entry,
  input  logic       sent_valid,            // write's last DRAM request beat sent
  input  logic [5:0] sent_entry,
  input  logic       rekey_hold,
  input  logic [6:0] rekey_key_id,
  output logic       rekey_clear);

  logic [63:0] in_flight;
  logic [6:0]  key_id [64];
  logic [63:0] match;

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (open_valid && open_entry == 6'(i)) begin
          in_flight[i] <= 1'b1;
        end else if ((close_valid && close_entry == 6'(i)) || (sent_valid && sent_entry == 6'(i))) begin
          in_flight[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 64; i++) begin
        key_id[i] <= '0;
      end
    end else if (open_valid) begin
      key_id[open_entry] <= open_key_id;
    end
  end

  // REKEY CHECK
  // The compare is registered, so a write accepted in the cycle before the check still counts.
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      match[i] = in_flight[i] && (key_id[i] == rekey_key_id);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rekey_clear <= 1'b0;
    end else begin
      rekey_clear <= rekey_hold && !(|match) && !(open_valid && open_key_id == rekey_key_id);
    end
  end

endmodule
