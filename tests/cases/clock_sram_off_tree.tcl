# the duplicate window's clock pin taken off its leaf net
set macro [[ord::get_db_block] findInst u_core.u_dup_ram.u_macro]
[$macro findITerm A_CLK] disconnect
