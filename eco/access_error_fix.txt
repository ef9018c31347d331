# Metal fix of release 1.2 on the top of release 1.1: ACCESS_ERROR from the spares of
# island t11. Read by flow/eco/fix.tcl. The plan's section on the metal fix of release 1.2
# derives each gate, tap and spare.
#
#   connect INSTANCE PIN NET    NET is new:NAME (a net that the fix makes), pin:INSTANCE/PIN
#                               (the net on that pin in the start database) or tie (the island's
#                               tie-low net, where the pin already is)
#   chain SPARE after FLOP      the spare flop joins FLOP's scan chain right after it
#
# Names of the start database: _13013_/Y is hresp, _13462_/Y the CTRL commit, input5463/Y
# hwdata[2], _13565_/Y the slave's reset (active high, after the test-mode bypass), and the AND
# of rebuffer3219/Y, _13536_/Y, _13540_/Y and _13543_/Y the load of a STATUS read into
# hrdata_q. _13606_/Y is the D input of hrdata_q[3] in release 1.1.

# set = hresp & !hreadyout
connect spare_t11_11 A  pin:_13013_/Y
connect spare_t11_11 B  pin:u_ahb_slave.hreadyout_q$_DFFE_PP_/QN
connect spare_t11_11 C  tie
connect spare_t11_11 Y  new:access_error_set

# keep = q & !(commit_ctrl & hwdata[2])
connect spare_t11_08 A1 pin:_13462_/Y
connect spare_t11_08 A2 pin:input5463/Y
connect spare_t11_08 B  new:access_error_qn
connect spare_t11_08 Y  new:access_error_keep

# next = !reset & (set | keep)
connect spare_t11_06 A  new:access_error_set
connect spare_t11_06 B  new:access_error_keep
connect spare_t11_06 Y  new:access_error_next_n
connect spare_t11_07 A  pin:_13565_/Y
connect spare_t11_07 B  new:access_error_next_n
connect spare_t11_07 C  tie
connect spare_t11_07 Y  new:access_error_next

# The register, scan-threaded on the clk_fabric chain
connect spare_t11_12 D  new:access_error_next
connect spare_t11_12 QN new:access_error_qn
connect spare_t11_12 SE pin:u_ahb_slave.read_hi_q[8]$_DFFE_PP_/SE
connect spare_t11_12 SI pin:u_ahb_slave.read_hi_q[8]$_DFFE_PP_/QN
connect u_ahb_slave.read_hi_q[7]$_DFFE_PP_ SI new:access_error_qn
chain spare_t11_12 after u_ahb_slave.read_hi_q[8]$_DFFE_PP_

# hrdata_q[3] loads next on a STATUS read: d3 = d3_old | (status_load & next)
connect spare_t11_05 A  pin:rebuffer3219/Y
connect spare_t11_05 B  pin:_13536_/Y
connect spare_t11_05 C  pin:_13540_/Y
connect spare_t11_05 Y  new:status_load_n
connect spare_t11_04 A  pin:_13543_/Y
connect spare_t11_04 B  new:access_error_next
connect spare_t11_04 Y  new:status_error_n
connect spare_t11_00 A  pin:_13606_/Y
connect spare_t11_00 Y  new:hrdata3_old_n
connect spare_t11_09 A1 new:status_load_n
connect spare_t11_09 A2 new:status_error_n
connect spare_t11_09 B  new:hrdata3_old_n
connect spare_t11_09 Y  new:hrdata3_next
connect u_ahb_slave.hrdata_q[3]$_DFFE_PP_ D new:hrdata3_next
