466112b55d0daa172d6b36528dbd499b6c632cf1774a25a9548acbfc3b067b21  build/whelk_atu/final.odb
72f68b95bfcf0207350a6746515f190ea1491a7a763ecc5946851f086e1da700  build/whelk_atu/final.def
f18d7024860c87901b304f005dfb3b170d13014eb0a42422f3b6a09b7e571625  build/whelk_atu/final.gds
