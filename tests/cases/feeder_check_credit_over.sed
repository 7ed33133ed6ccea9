# Starts every slot with one credit more than its tile's operand FIFO holds.
s/credit\[slot\] <= 4'(OP_FIFO_DEPTH);/credit[slot] <= 4'(OP_FIFO_DEPTH + 1);/
