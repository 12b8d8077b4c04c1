// Words through one crossing FIFO, in the order they were written
module fifo_monitor #(
  parameter string NAME = "A"
);
  // A read issued up to the fourth pixel clock after a loss flag rose may
  // still return a word from before the loss, because the pixel side has up
  // to four clocks to see the flag. From the fifth clock on, every word read
  // must have been written after the loss.
  localparam int STALE_CLOCKS = 4;

  // bits compared, all in the RTL
  logic [49:0] compare_mask = '1;

  logic [49:0] words [$];
  logic [49:0] dropped [$];
  int stale;
  int clocks_since_loss = -1;
  realtime loss_time;
  longint written;
  longint read_count;
  longint stale_reads;
  int losses;
  int errors;
  string last_error;
  event failed;

  function automatic void note_error(string text);
    last_error = text;
    errors++;
    -> failed;
  endfunction

  function automatic void block_reset();
    words.delete();
    dropped.delete();
    stale = 0;
    clocks_since_loss = -1;
  endfunction

  // the flag's rise at the port
  function automatic void loss();
    stale = words.size();
    clocks_since_loss = 0;
    loss_time = $realtime;
    losses++;
  endfunction

  // The write side was seen in reset, so every word still waiting is from before it
  function automatic void write_reset();
    stale = words.size();
  endfunction

  function automatic void write(logic [49:0] word);
    words.push_back(word & compare_mask);
    written++;
  endfunction

  // The newest word again, for a probe that could only take it before it settled
  function automatic void amend_newest(longint number, logic [49:0] word);
    if (written == number && words.size() > 0)
      words[$] = word & compare_mask;
  endfunction

  function automatic void read(logic [49:0] word);
    logic [49:0] seen = word & compare_mask;
    int found = -1;
    read_count++;
    foreach (words[i])
      if (found < 0 && words[i] === seen)
        found = i;
    if (found == 0) begin
      void'(words.pop_front());
      if (stale > 0) begin
        stale--;
        stale_reads++;
      end
      return;
    end
    if (losses > 0 && clocks_since_loss < 0)
      foreach (dropped[i])
        if (dropped[i] === seen) begin
          note_error($sformatf("word %h from before the loss at %0.3f ns read %0.1f ns after it", word, loss_time,
                               $realtime - loss_time));
          return;
        end
    if (words.size() == 0)
      note_error($sformatf("word %h read, but no written word is waiting", word));
    else if (found > 0)
      note_error($sformatf("word %h read ahead of %0d older words waiting, the oldest %h", word, found, words[0]));
    else
      note_error($sformatf("word %h read, never written, while %h is the oldest waiting", word, words[0]));

    // Step past the word read where it was written, to report only the first of a run
    for (int i = 0; i <= found; i++) begin
      void'(words.pop_front());
      if (stale > 0)
        stale--;
    end
  endfunction

  function automatic void pixel_clock();
    if (clocks_since_loss < 0)
      return;
    clocks_since_loss++;
    if (clocks_since_loss > STALE_CLOCKS) begin
      dropped.delete();
      for (int i = 0; i < stale; i++)
        dropped.push_back(words.pop_front());
      stale = 0;
      clocks_since_loss = -1;
    end
  endfunction

  final
    $display("FIFO %s: %0d words written, %0d read, %0d of them from before a loss in its first clocks, %0d losses, %0d errors",
             NAME, written, read_count, stale_reads, losses, errors);
endmodule
