# fault case for scripts/seq_equiv.sh: a take in a flush cycle survives the flush
s/          seq_taken\[p\] <= 1'b0;/          seq_taken[p] <= take[p];/
