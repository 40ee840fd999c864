# Register values under which ECO 2's rule shows: a CONFIG in the header register that passes
# every check for one chunk id, with every entry idle, and the tag left random. Read by the
# metal-only ECO's derivation (MECO_SCENARIOS).
1/64 u_reset_sync_core.reset_n=1 u_tracker.h1_valid=1 u_tracker.h1_last=1 u_tracker.h1_header[7:0]=0x01 u_tracker.h1_header[11:8]=0 u_tracker.h1_header[34:32]=0 u_tracker.h1_header[47:41]=0 u_tracker.h1_header[63:57]=0 u_tracker.h1_header[64:64]=1 u_tracker.h1_limit[16:10]=0 u_tracker.gen_entry[*].state_entry[*]=0
1/64 u_reset_sync_core.reset_n=1 u_tracker.h1_valid=1 u_tracker.h1_last=1 u_tracker.h1_header[7:0]=0x01 u_tracker.h1_header[11:8]=1 u_tracker.h1_header[34:32]=0 u_tracker.h1_header[47:41]=0 u_tracker.h1_header[63:57]=0 u_tracker.h1_header[64:64]=1 u_tracker.h1_limit[16:10]=0 u_tracker.gen_entry[*].state_entry[*]=0
1/64 u_reset_sync_core.reset_n=1 u_tracker.h1_valid=1 u_tracker.h1_last=1 u_tracker.h1_header[7:0]=0x01 u_tracker.h1_header[11:8]=2 u_tracker.h1_header[34:32]=0 u_tracker.h1_header[47:41]=0 u_tracker.h1_header[63:57]=0 u_tracker.h1_header[64:64]=1 u_tracker.h1_limit[16:10]=0 u_tracker.gen_entry[*].state_entry[*]=0
1/64 u_reset_sync_core.reset_n=1 u_tracker.h1_valid=1 u_tracker.h1_last=1 u_tracker.h1_header[7:0]=0x01 u_tracker.h1_header[11:8]=3 u_tracker.h1_header[34:32]=0 u_tracker.h1_header[47:41]=0 u_tracker.h1_header[63:57]=0 u_tracker.h1_header[64:64]=1 u_tracker.h1_limit[16:10]=0 u_tracker.gen_entry[*].state_entry[*]=0
1/64 u_reset_sync_core.reset_n=1 u_tracker.h1_valid=1 u_tracker.h1_last=1 u_tracker.h1_header[7:0]=0x01 u_tracker.h1_header[11:8]=4 u_tracker.h1_header[34:32]=0 u_tracker.h1_header[47:41]=0 u_tracker.h1_header[63:57]=0 u_tracker.h1_header[64:64]=1 u_tracker.h1_limit[16:10]=0 u_tracker.gen_entry[*].state_entry[*]=0
1/64 u_reset_sync_core.reset_n=1 u_tracker.h1_valid=1 u_tracker.h1_last=1 u_tracker.h1_header[7:0]=0x01 u_tracker.h1_header[11:8]=5 u_tracker.h1_header[34:32]=0 u_tracker.h1_header[47:41]=0 u_tracker.h1_header[63:57]=0 u_tracker.h1_header[64:64]=1 u_tracker.h1_limit[16:10]=0 u_tracker.gen_entry[*].state_entry[*]=0
1/64 u_reset_sync_core.reset_n=1 u_tracker.h1_valid=1 u_tracker.h1_last=1 u_tracker.h1_header[7:0]=0x01 u_tracker.h1_header[11:8]=6 u_tracker.h1_header[34:32]=0 u_tracker.h1_header[47:41]=0 u_tracker.h1_header[63:57]=0 u_tracker.h1_header[64:64]=1 u_tracker.h1_limit[16:10]=0 u_tracker.gen_entry[*].state_entry[*]=0
1/64 u_reset_sync_core.reset_n=1 u_tracker.h1_valid=1 u_tracker.h1_last=1 u_tracker.h1_header[7:0]=0x01 u_tracker.h1_header[11:8]=7 u_tracker.h1_header[34:32]=0 u_tracker.h1_header[47:41]=0 u_tracker.h1_header[63:57]=0 u_tracker.h1_header[64:64]=1 u_tracker.h1_limit[16:10]=0 u_tracker.gen_entry[*].state_entry[*]=0
1/64 u_reset_sync_core.reset_n=1 u_tracker.h1_valid=1 u_tracker.h1_last=1 u_tracker.h1_header[7:0]=0x01 u_tracker.h1_header[11:8]=8 u_tracker.h1_header[34:32]=0 u_tracker.h1_header[47:41]=0 u_tracker.h1_header[63:57]=0 u_tracker.h1_header[64:64]=1 u_tracker.h1_limit[16:10]=0 u_tracker.gen_entry[*].state_entry[*]=0
1/64 u_reset_sync_core.reset_n=1 u_tracker.h1_valid=1 u_tracker.h1_last=1 u_tracker.h1_header[7:0]=0x01 u_tracker.h1_header[11:8]=9 u_tracker.h1_header[34:32]=0 u_tracker.h1_header[47:41]=0 u_tracker.h1_header[63:57]=0 u_tracker.h1_header[64:64]=1 u_tracker.h1_limit[16:10]=0 u_tracker.gen_entry[*].state_entry[*]=0
1/64 u_reset_sync_core.reset_n=1 u_tracker.h1_valid=1 u_tracker.h1_last=1 u_tracker.h1_header[7:0]=0x01 u_tracker.h1_header[11:8]=10 u_tracker.h1_header[34:32]=0 u_tracker.h1_header[47:41]=0 u_tracker.h1_header[63:57]=0 u_tracker.h1_header[64:64]=1 u_tracker.h1_limit[16:10]=0 u_tracker.gen_entry[*].state_entry[*]=0
1/64 u_reset_sync_core.reset_n=1 u_tracker.h1_valid=1 u_tracker.h1_last=1 u_tracker.h1_header[7:0]=0x01 u_tracker.h1_header[11:8]=11 u_tracker.h1_header[34:32]=0 u_tracker.h1_header[47:41]=0 u_tracker.h1_header[63:57]=0 u_tracker.h1_header[64:64]=1 u_tracker.h1_limit[16:10]=0 u_tracker.gen_entry[*].state_entry[*]=0
1/64 u_reset_sync_core.reset_n=1 u_tracker.h1_valid=1 u_tracker.h1_last=1 u_tracker.h1_header[7:0]=0x01 u_tracker.h1_header[11:8]=12 u_tracker.h1_header[34:32]=0 u_tracker.h1_header[47:41]=0 u_tracker.h1_header[63:57]=0 u_tracker.h1_header[64:64]=1 u_tracker.h1_limit[16:10]=0 u_tracker.gen_entry[*].state_entry[*]=0
1/64 u_reset_sync_core.reset_n=1 u_tracker.h1_valid=1 u_tracker.h1_last=1 u_tracker.h1_header[7:0]=0x01 u_tracker.h1_header[11:8]=13 u_tracker.h1_header[34:32]=0 u_tracker.h1_header[47:41]=0 u_tracker.h1_header[63:57]=0 u_tracker.h1_header[64:64]=1 u_tracker.h1_limit[16:10]=0 u_tracker.gen_entry[*].state_entry[*]=0
1/64 u_reset_sync_core.reset_n=1 u_tracker.h1_valid=1 u_tracker.h1_last=1 u_tracker.h1_header[7:0]=0x01 u_tracker.h1_header[11:8]=14 u_tracker.h1_header[34:32]=0 u_tracker.h1_header[47:41]=0 u_tracker.h1_header[63:57]=0 u_tracker.h1_header[64:64]=1 u_tracker.h1_limit[16:10]=0 u_tracker.gen_entry[*].state_entry[*]=0
1/64 u_reset_sync_core.reset_n=1 u_tracker.h1_valid=1 u_tracker.h1_last=1 u_tracker.h1_header[7:0]=0x01 u_tracker.h1_header[11:8]=15 u_tracker.h1_header[34:32]=0 u_tracker.h1_header[47:41]=0 u_tracker.h1_header[63:57]=0 u_tracker.h1_header[64:64]=1 u_tracker.h1_limit[16:10]=0 u_tracker.gen_entry[*].state_entry[*]=0
1/32 u_reset_sync_core.reset_n=1 u_tracker.h1_valid=1 u_tracker.h1_header[7:0]=0x01
1/32 u_reset_sync_core.reset_n=1 u_tracker.h1_valid=1 u_tracker.h1_last=1 u_tracker.h1_header[7:0]=0x01 u_tracker.h1_header[34:32]=0
# A CONFIG that passes the field checks, with the entries' state left random, so that active
# and overlapping entries decide the code
1/16 u_reset_sync_core.reset_n=1 u_tracker.h1_valid=1 u_tracker.h1_last=1 u_tracker.h1_header[7:0]=0x01 u_tracker.h1_header[34:32]=0 u_tracker.h1_header[47:41]=0 u_tracker.h1_header[63:57]=0 u_tracker.h1_header[64:64]=1 u_tracker.h1_limit[16:10]=0
