c3a37f14d19fa507309a8f167f2c1056ff8c9c22e5a81abcb99d8e27d2a2b9fc  build/flow/7_eco.gds
84f1a6f5e9cc11f095fae3ef663174b2d3eb9be6abb27bbd575cd78d1be518ca  build/flow/7_eco.def
