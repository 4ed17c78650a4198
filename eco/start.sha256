820a91385eef54d1449c8014b1918df1186c73649ae3725f2e7c3db7de231ee8  build/cdr_top/final.gds
f8caa95d4b0872225914c5e00d0b0b8080155e821d456b9599cd0fda2f9c283f  build/cdr_top/final.v
4e2c40a294ba24135051f968c914a805f17e384c5b0c2faa1e780cbd6d042f94  build/cdr_top/final.def
