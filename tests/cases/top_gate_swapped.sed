# the routed top with the A1 and B inputs of its first AO21x1 gate exchanged
/^ AO21x1_ASAP7_75t_S\?L /{
  :gate
  s/\.A1(/.B_(/
  s/\.B(/.A1(/
  s/\.B_(/.B(/
  /;$/!{
    n
    b gate
  }
  :rest
  n
  b rest
}
