// Merge into bank j of both tile buffers
//
// Bins come one per cycle, and the four fields of a word come on consecutive cycles, so every word except a job's
// overlap word is written whole once its last field arrives. The overlap word of a job in gates 1 to 7 is parked,
// and after the last bin of its job it is merged with the word that gate g - 1 left in the bank: one read, a
// per-field average that keeps the side with data, one write. The peak engine reads the other buffer through the
// same SRAM input registers, and its data comes from the capture flops three cycles after read_enable.
module rgs_merge
  import rgs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bin_valid,
  input  logic [15:0] bin_value,
  input  bin_info_t   bin_info,
  output logic        tile_flushed,

  input  logic        read_enable,
  input  logic        read_buffer,
  input  logic [7:0]  read_word,
  output logic [63:0] read_data
);

  // Word assembly
  logic [2:0][15:0] assembly;
  logic             word_complete;
  logic             plain_write;
  logic             park;
  logic [63:0]      assembled_word;

  assign word_complete = bin_valid && bin_info.field == 2'd3;
  assign plain_write = word_complete && !bin_info.overlap;
  assign park = word_complete && bin_info.overlap;
  assign assembled_word = {bin_value, assembly};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      assembly <= '0;
    end else begin
      for (int field = 0; field < 3; field++)
        if (bin_valid && bin_info.field == 2'(field))
          assembly[field] <= bin_value;
    end

  // Parked overlap word
  // The word waits here until the last bin of its job has arrived. The final revision's weight arrives while it
  // waits, so only the arming below and the merge arithmetic change with it.
  logic        parked_valid;
  logic        parked_armed;
  logic        parked_last;
  logic        parked_buffer;
  logic [7:0]  parked_address;
  logic [63:0] parked_word;
  logic        merge_read;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      parked_valid <= 1'b0;
      parked_armed <= 1'b0;
      parked_last <= 1'b0;
      parked_buffer <= 1'b0;
      parked_address <= '0;
      parked_word <= '0;
    end else if (park) begin
      parked_valid <= 1'b1;
      parked_armed <= 1'b0;
      parked_last <= 1'b0;
      parked_buffer <= bin_info.buffer;
      parked_address <= bin_info.word;
      parked_word <= assembled_word;
    end else if (merge_read) begin
      parked_valid <= 1'b0;
      parked_armed <= 1'b0;
    end else if (parked_valid && bin_valid && bin_info.job_end) begin
      parked_armed <= 1'b1;
      parked_last <= bin_info.tile_end;
    end

  // Bank port requests
  // A plain word goes to its bank in the cycle after its last field and never waits. The merged word and the
  // old-word read take free slots, so they slip by a cycle when a plain write meets them. The peak engine only
  // reads the buffer that the merge is not writing.
  logic        merged_valid;
  logic        merged_last;
  logic        merged_buffer;
  logic [7:0]  merged_address;
  logic [63:0] merged_word;
  logic        merged_write;
  logic        write_request;
  logic        write_buffer;
  logic [7:0]  write_address;
  logic        merge_access;
  logic        merge_buffer;
  logic [7:0]  merge_address;

  assign merged_write = merged_valid && !plain_write;
  assign merge_read = parked_valid && parked_armed && !plain_write && !merged_valid;
  assign write_request = plain_write || merged_write;
  assign write_buffer = plain_write ? bin_info.buffer : merged_buffer;
  assign write_address = plain_write ? bin_info.word : merged_address;
  assign merge_access = write_request || merge_read;
  assign merge_buffer = write_request ? write_buffer : parked_buffer;
  assign merge_address = write_request ? write_address : parked_address;

  // SRAM input registers
  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0]       bank_read;
  logic [1:0][7:0]  bank_address;
  logic [63:0]      bank_write_data;
  logic [1:0][63:0] bank_read_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
      bank_read <= '0;
      bank_address <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (merge_access && merge_buffer == 1'(buffer)) begin
          bank_enable[buffer] <= 1'b1;
          bank_write[buffer] <= write_request;
          bank_read[buffer] <= !write_request;
          bank_address[buffer] <= merge_address;
        end else if (read_enable && read_buffer == 1'(buffer)) begin
          bank_enable[buffer] <= 1'b1;
          bank_write[buffer] <= 1'b0;
          bank_read[buffer] <= 1'b1;
          bank_address[buffer] <= read_word;
        end else begin
          bank_enable[buffer] <= 1'b0;
          bank_write[buffer] <= 1'b0;
          bank_read[buffer] <= 1'b0;
        end
      end
    end

  // Both banks face the same channel, so they share one set of write data registers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      bank_write_data <= '0;
    else if (write_request)
      bank_write_data <= plain_write ? assembled_word : merged_word;

  rgs_sram_256x64 u_bank [1:0] (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (bank_write),
    .read       (bank_read),
    .address    (bank_address),
    .write_data ({2{bank_write_data}}),
    .write_mask ({128{1'b1}}),
    .read_data  (bank_read_data)
  );

  // Capture flops at A_DOUT
  logic [1:0][63:0] capture;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      capture <= '0;
    else
      capture <= bank_read_data;

  // Peak engine read data
  logic [2:0] peak_buffer;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      peak_buffer <= '0;
    else
      peak_buffer <= {peak_buffer[1:0], read_buffer};

  assign read_data = capture[peak_buffer[2]];

  // Old word in flight
  // Stages are the SRAM access, the data out of the macro and the capture flops. A write to the parked word placed
  // behind the read is not in the captured data, so the merge takes the write data registers instead, which still
  // hold it because the schedule leaves at most one write in those two slots.
  logic [2:0]  old_pending;
  logic        forward;
  logic [63:0] old_word;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      old_pending <= '0;
      forward <= 1'b0;
    end else begin
      old_pending <= {old_pending[1:0], merge_read};
      if (merge_read)
        forward <= 1'b0;
      else if ((old_pending[0] || old_pending[1]) && write_request && write_buffer == parked_buffer
               && write_address == parked_address)
        forward <= 1'b1;
    end

  assign old_word = forward ? bank_write_data : capture[parked_buffer];

  // Overlap merge
  // Each field is averaged, and a field without data on one side takes the other side's value.
  logic [63:0] merged_next;

  always_comb
    for (int field = 0; field < 4; field++) begin
      logic [15:0] old_value;
      logic [15:0] new_value;
      logic [15:0] average;
      old_value = old_word[16*field +: 16];
      new_value = parked_word[16*field +: 16];
      average = 16'(({1'b0, old_value} + {1'b0, new_value}) >> 1);
      if (old_value == NO_DATA)
        merged_next[16*field +: 16] = new_value;
      else if (new_value == NO_DATA)
        merged_next[16*field +: 16] = old_value;
      else
        merged_next[16*field +: 16] = average;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      merged_valid <= 1'b0;
      merged_last <= 1'b0;
      merged_buffer <= 1'b0;
      merged_address <= '0;
      merged_word <= '0;
    end else if (old_pending[2]) begin
      merged_valid <= 1'b1;
      merged_last <= parked_last;
      merged_buffer <= parked_buffer;
      merged_address <= parked_address;
      merged_word <= merged_next;
    end else if (merged_write) begin
      merged_valid <= 1'b0;
    end

  // Tile flushed
  // The pulse comes with the last write in the SRAM input registers, so a read that the peak engine starts in the
  // next cycle reaches the macro after it.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      tile_flushed <= 1'b0;
    else
      tile_flushed <= (plain_write && bin_info.tile_end && !parked_valid) || (merged_write && merged_last);

endmodule
