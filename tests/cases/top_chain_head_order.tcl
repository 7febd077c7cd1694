# ============================================================================
# top_chain_head_order.tcl : top copy with chain 3 through u_head1 first
# ============================================================================

read_db $::env(IN)
set block [ord::get_db_block]

# Exchanging the chain 3 nets of the first two heads, on both sides, turns
# the hop order into u_head1, u_head0, u_head2, u_head3.
set first  [$block findInst u_head0]
set second [$block findInst u_head1]
foreach pin {"scan_in\[3\]" "scan_out\[3\]"} {
  set first_pin  [$first findITerm $pin]
  set second_pin [$second findITerm $pin]
  set first_net  [$first_pin getNet]
  set second_net [$second_pin getNet]
  $first_pin disconnect
  $second_pin disconnect
  $first_pin connect $second_net
  $second_pin connect $first_net
}

write_db $::env(OUT)
