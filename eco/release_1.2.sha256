3ed3a60205a1844d22d95929054e12af8cac7694dd12a0d41dda9fe136cf3cb7  build/attn_tile_900/6_final.def
6cf91b160c33af627d8bbfcf893d5417c205dab07f4be6887fb7fa2919fb184c  build/attn_tile_900/6_final.v
2f611719970d2ec905213216916f71f1083c7949676b7111e1e8ebe693b14b46  build/attn_top_900/6_final.def
6b3888a9edc0f9a00a7dcbd133299606409764aac24964e62168795789719c0b  build/attn_top_900/6_final.v
