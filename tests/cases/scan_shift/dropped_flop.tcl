# expect: FAIL chain 1:
# The chain file loses the first flop of chain 1, so the pattern arrives one edge later than it says.
dict with chains 1 {
  set flops [lrange $flops 1 end]
  incr length -1
}
