# ============================================================================
# discard_status.tcl  ERROR bit 1 in spare cells, release 1.3
# ============================================================================

# Anchors: nets of base B, each found from a pin of a named register or
# cell. The flops are QN-only, so every register output is its complement.
#   qn REGISTER       net on the register's QN
#   d REGISTER        net on the register's D
#   pin CELL PIN      net on a pin of a named cell
#   driven REGISTER   net driven by the one cell that the register's QN feeds
set eco_anchors {
    req_valid_n    {qn u_ingress.pin_req_valid}
    req_op0_n      {qn u_ingress.pin_req_opcode[0]}
    req_op1_n      {qn u_ingress.pin_req_opcode[1]}
    req_op2_n      {qn u_ingress.pin_req_opcode[2]}
    req_op3_n      {qn u_ingress.pin_req_opcode[3]}
    ack_valid_n    {qn u_ingress.pin_ack_valid}
    ack_op0_n      {qn u_ingress.pin_ack_opcode[0]}
    ack_op1_n      {qn u_ingress.pin_ack_opcode[1]}
    ack_op2_n      {qn u_ingress.pin_ack_opcode[2]}
    ack_op3_n      {qn u_ingress.pin_ack_opcode[3]}
    cfg_execute    {pin u_ingress.u_cfg_rsp_gate.u_cell ENA}
    cfg_error      {d u_ingress.cfg_rsp_status}
    address0       {d u_ingress.cfg_rsp_address[0]}
    address1       {d u_ingress.cfg_rsp_address[1]}
    address2       {d u_ingress.cfg_rsp_address[2]}
    address3       {d u_ingress.cfg_rsp_address[3]}
    address4       {d u_ingress.cfg_rsp_address[4]}
    address5       {d u_ingress.cfg_rsp_address[5]}
    address6       {d u_ingress.cfg_rsp_address[6]}
    address7       {d u_ingress.cfg_rsp_address[7]}
    read_value1    {d u_ingress.cfg_rsp_value[1]}
    core_reset_n   {driven u_rst_core_core.stages[1]}
}

# New gates: name, spare kind, then pin and source pairs. A source is an
# anchor, another gate's output or the register's QN (discard_flag_n).
set eco_gates {
    req_op2        inv   {A req_op2_n}
    req_zero_low   nor2  {A req_op2 B req_op0_n}
    req_upper_diff xor2  {A req_op2_n B req_op1_n}
    req_unlisted   oai21 {A1 req_upper_diff A2 req_zero_low B req_op3_n}
    req_listed     inv   {A req_unlisted}
    req_discard    nor2  {A req_valid_n B req_listed}
    ack_upper_zero nand2 {A ack_op2_n B ack_op1_n}
    ack_high       nor2  {A ack_op3_n B ack_upper_zero}
    ack_discard    aoi21 {A1 ack_high A2 ack_op0_n B ack_valid_n}
    no_discard     nor2  {A req_discard B ack_discard}
    address_76     nor2  {A address7 B address6}
    address_54     nor2  {A address5 B address4}
    address_31     nor2  {A address3 B address1}
    address_0_ok   nor2  {A address0 B cfg_error}
    address_high_n nand2 {A address_76 B address_54}
    address_low_n  nand2 {A address_31 B address_0_ok}
    address_zeros  nor2  {A address_high_n B address_low_n}
    error_read_n   nand2 {A address_zeros B address2}
    error_read     inv   {A error_read_n}
    discard_hold   aoi21 {A1 error_read A2 cfg_execute B discard_flag_n}
    discard        inv   {A no_discard}
    discard_next_n nor2  {A discard B discard_hold}
    core_reset     inv   {A core_reset_n}
    discard_next   nor2  {A core_reset B discard_next_n}
    read_value1_n  inv   {A read_value1}
    read_value1_new oai21 {A1 error_read_n A2 discard_flag_n B read_value1_n}
}

# The new register, off the scan chains, clocked from the nearest leaf of the
# ungated tree that clocks error_flag
set eco_register {
    name  discard_flag
    D     discard_next
    clock u_ingress.error_flag
}

# Pins of base B moved to a new net
set eco_rewires {
    {u_ingress.cfg_rsp_value[1] D read_value1_new}
}
