/ u_store\.g_bank\\\[0\\\]\.g_data\\\[1\\\]\.u_data\.u_macro fakeregfile_64x64 /s/+ FIXED ( 21340 /+ FIXED ( 17840 /
