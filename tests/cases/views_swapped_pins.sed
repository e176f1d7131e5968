/^  PIN ring_in_valid$/,/^  END ring_in_valid$/s/ring_in_valid$/ring_in_swapped/
/^  PIN ring_in_sop$/,/^  END ring_in_sop$/s/ring_in_sop$/ring_in_valid/
s/ring_in_swapped$/ring_in_sop/
