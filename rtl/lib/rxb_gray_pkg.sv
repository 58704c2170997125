// Gray ring pointer arithmetic

package rxb_gray_pkg;

  // Bound the ring of 2 x depth middle codes of the 5-bit reflected sequence
  function automatic logic [4:0] ring_first(input int depth);
    return 5'(16 - depth);
  endfunction

  function automatic logic [4:0] ring_last(input int depth);
    return 5'(15 + depth);
  endfunction

  // Step an index, wrapping from the last code to the first
  function automatic logic [4:0] ring_next(input logic [4:0] index, input int depth);
    logic [4:0] next;
    next = index + 5'd1;
    if (index == ring_last(depth)) begin
      next = ring_first(depth);
    end
    return next;
  endfunction

  function automatic logic [4:0] to_gray(input logic [4:0] index);
    return index ^ (index >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    logic [4:0] index;
    index[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      index[i] = index[i + 1] ^ gray[i];
    end
    return index;
  endfunction

  // Count the entries from one index up to another, modulo 2 x depth
  function automatic logic [4:0] ring_distance(input logic [4:0] ahead, input logic [4:0] behind, input int depth);
    logic [5:0] difference;
    difference = {1'b0, ahead} - {1'b0, behind};
    if (difference[5]) begin
      difference = difference + 6'(2 * depth);
    end
    return difference[4:0];
  endfunction

endpackage
