# ============================================================================
# discard_status.tcl  ERROR bit 1 in spare cells, release 1.3
# ============================================================================

# Anchors: nets of base B, each found from a pin of a named register or
# cell. The flops are QN-only, so every register output is its complement.
#   qn REGISTER       net on the register's QN
#   d REGISTER        net on the register's D
#   pin CELL PIN      net on a pin of a named cell
#   driven REGISTER   net driven by the one cell that the register's QN feeds
#                     apart from the scan chain
# Opcode bit 3 of the request starts the slowest path of the block. The
# change taps it behind its BUFx4, where the new load costs that path less
# than on the register's own QN.
set eco_anchors {
    req_valid_n    {qn u_ingress.pin_req_valid}
    req_op0_n      {qn u_ingress.pin_req_opcode[0]}
    req_op1_n      {qn u_ingress.pin_req_opcode[1]}
    req_op2_n      {qn u_ingress.pin_req_opcode[2]}
    req_op3_n      {driven u_ingress.pin_req_opcode[3]}
    ack_valid_n    {qn u_ingress.pin_ack_valid}
    ack_op0_n      {qn u_ingress.pin_ack_opcode[0]}
    ack_op1_n      {qn u_ingress.pin_ack_opcode[1]}
    ack_op2_n      {qn u_ingress.pin_ack_opcode[2]}
    ack_op3_n      {qn u_ingress.pin_ack_opcode[3]}
    address0_n     {qn u_ingress.cfg_rsp_address[0]}
    address1_n     {qn u_ingress.cfg_rsp_address[1]}
    address2_n     {qn u_ingress.cfg_rsp_address[2]}
    address3_n     {qn u_ingress.cfg_rsp_address[3]}
    address4_n     {qn u_ingress.cfg_rsp_address[4]}
    address5_n     {qn u_ingress.cfg_rsp_address[5]}
    address6_n     {qn u_ingress.cfg_rsp_address[6]}
    address7_n     {qn u_ingress.cfg_rsp_address[7]}
    status_n       {qn u_ingress.cfg_rsp_status}
    rsp_valid_n    {qn u_ingress.cfg_rsp_valid}
    value1_n       {qn u_ingress.cfg_rsp_value[1]}
    core_reset_n   {driven u_rst_core_core.stages[1]}
}

# New registers, off the scan chains. Each takes the free spare flop nearest
# the places of its input and its loads, and its clock from the nearest
# leaf of the ungated tree that clocks the named register. Its QN is the
# net NAME_n.
set eco_registers {
    discard_flag       {D discard_next  clock u_ingress.error_flag rtl u_ingress.discard_flag}
    discard_last       {D discard_now   clock u_ingress.error_flag rtl u_ingress.discard_last}
    rsp_valid_last     {D rsp_valid     clock u_ingress.error_flag rtl u_ingress.cfg_rsp_valid_last}
    rsp_error_read     {D reads_error   clock u_ingress.error_flag rtl u_ingress.cfg_rsp_error_read}
}

# New gates: name, spare kind, then pin and source pairs. A source is an
# anchor, another gate's output or a new register's QN.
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
    core_reset     inv   {A core_reset_n}
    discard_now    nor2  {A core_reset B no_discard}
    address_76_n   nand2 {A address7_n B address6_n}
    address_54_n   nand2 {A address5_n B address4_n}
    address_31_n   nand2 {A address3_n B address1_n}
    address_0s_n   nand2 {A address0_n B status_n}
    address_high   nor2  {A address_76_n B address_54_n}
    address_low    nor2  {A address_31_n B address_0s_n}
    address_rest_n nand2 {A address_high B address_low}
    reads_error    nor2  {A address_rest_n B address2_n}
    reads_error_n  inv   {A reads_error}
    rsp_valid      inv   {A rsp_valid_n}
    handed_error   nor2  {A rsp_valid_last_n B rsp_error_read_n}
    reported_n     nand2 {A handed_error B rsp_valid_n}
    reported       inv   {A reported_n}
    discard_hold   oai22 {A1 reported_n A2 discard_last_n B1 reported B2 discard_flag_n}
    discard_hold_n inv   {A discard_hold}
    discard_next   aoi21 {A1 no_discard A2 discard_hold_n B core_reset}
    value1         oai21 {A1 reads_error_n A2 discard_flag_n B value1_n}
    value1_new_n   inv   {A value1}
}

# Pins of base B moved to a new net. 'load REGISTER' is the one cell that
# the register's QN feeds apart from the scan chain: for cfg_rsp_value[1]
# the gate that forms bit 1 of the response port's data register.
set eco_rewires {
    {{load u_ingress.cfg_rsp_value[1]} A value1_new_n}
}
