changed register pins 1
new registers (twin, whose clock net, scan enable and chain place they share):
  u_new$_DFF_PP0_ sg13g2_sdfrbpq_1 twin u_twin$_DFF_PP0_
removed cells:
  u_c
