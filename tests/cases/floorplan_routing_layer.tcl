# Signal routing allowed up to M7
read_db $::env(CHECK_IN)
[ord::get_db_block] setMaxRoutingLayer 7
write_db $::env(CHECK_OUT)
