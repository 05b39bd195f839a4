# Release 2.2's change in spare gates
# Each gate is {name kind inputs output}. An input names an existing net by
# its function as eco/eco2/find_nets.py finds it (f:NAME, or f:~NAME for the
# complement), a pin of the cell that drives such a net (p:NAME:PIN), a
# register's old next state (d:REGISTER), the LOCK register's
# QN (q:lock) or another gate of this table (g:NAME). The output is a new net,
# or the D pin of a register (d:REGISTER), which then leaves its old net.
# Inputs are in the spare's pin order: A B for NAND2, NOR2 and INV; A1 A2 B1
# B2 for AO22 and OAI22 (A1 A2 | B1 B2). An AO22 whose B pins stay on their
# tie (tie) serves as an AND2.
# The legal-address term is rebuilt from the inputs of the OA33 that drives
# its complement, whose net runs on M5 and M6 across the register file. A1
# is the complement of late, A2 and A3 the captured address's faults (any of
# addr_q[11:7] and [1:0] set, or size_ok_q clear), and B1 to B3 the bus
# address's faults, B2 together with late; the OA33 gives
# (A1 | A2 | A3) & (B1 | B2 | B3).

set change_gates {
    {legal_captured      nor2  {p:~legal_base:A2 p:~legal_base:A3}             new}
    {legal_late          inv   {p:~legal_base:A1}                               new}
    {legal_captured_n    nand2 {g:legal_late g:legal_captured}                  new}
    {legal_bus_low       nor2  {p:~legal_base:B1 p:~legal_base:B3}             new}
    {legal_bus_high      inv   {p:~legal_base:B2}                               new}
    {legal_bus_n         nand2 {g:legal_bus_low g:legal_bus_high}               new}
    {legal               nand2 {g:legal_captured_n g:legal_bus_n}               new}
    {lock_access_base    ao22  {f:decide g:legal tie tie}                       new}
    {lock_access_low     nor2  {f:~decide_addr[3] f:~decide_addr[2]}           new}
    {lock_access_index   ao22  {f:index_4_7 g:lock_access_low tie tie}          new}
    {lock_access         ao22  {g:lock_access_base g:lock_access_index tie tie} new}

    {out_write_index     nor2  {f:~decide_addr[6] f:~decide_addr[3]}           new}
    {out_write_decide    ao22  {f:decide f:decide_write tie tie}                new}
    {out_write_n         nand2 {g:out_write_index g:out_write_decide}           new}
    {out_write_low       nor2  {f:decide_addr[5] f:decide_addr[4]}             new}
    {out_locked_n        nand2 {g:out_write_low g:lock_next}                    new}
    {out_refused         nor2  {g:out_write_n g:out_locked_n}                   new}
    {out_refused_n       inv   {g:out_refused}                                  new}

    {lock_index_low      ao22  {f:addr_q[2] f:addr_q[3] tie tie}                new}
    {lock_index_upper    nor2  {f:addr_q[5] f:addr_q[6]}                        new}
    {lock_index_high     ao22  {f:addr_q[4] g:lock_index_upper tie tie}         new}
    {lock_index_n        nand2 {g:lock_index_low g:lock_index_high}             new}
    {lock_data_n         nand2 {f:write_commit f:hwdata[0]}                     new}
    {lock_write          nor2  {g:lock_index_n g:lock_data_n}                   new}
    {lock_write_n        inv   {g:lock_write}                                   new}
    {lock_next           oai22 {f:hrst q:lock g:lock_write_n g:lock_write_n}    new}

    {hreadyout_next      ao22  {g:lock_access g:lock_access d:u_regs.ahb_hreadyout g:out_refused_n} d:u_regs.ahb_hreadyout}
    {hresp_hold_n        nor2  {g:out_refused d:u_regs.ahb_hresp}               new}
    {hresp_next          nor2  {g:lock_access g:hresp_hold_n}                   d:u_regs.ahb_hresp}
    {data_write_next     ao22  {g:lock_access f:decide_write g:out_refused_n d:u_regs.data_write} d:u_regs.data_write}
    {read_lock_n         nand2 {g:lock_access g:lock_next}                      new}
    {read_lock           nor2  {g:read_lock_n f:decide_write}                   new}
    {hrdata_0_next       ao22  {d:u_regs.ahb_hrdata[0] d:u_regs.ahb_hrdata[0] g:read_lock g:read_lock} d:u_regs.ahb_hrdata[0]}
}

# LOCK register on a spare hclk flop
# Its D input leaves its tie net for lock_next; its clock, scan enable and
# chain stay, and its QN (the complement of LOCK) is read as q:lock.
set change_flop {lock g:lock_next}

# REVISION bit 0 moves to its pair's tie-high cell
set change_revision {0}
