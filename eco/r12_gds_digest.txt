# GDS digests of release 1.2 (run R12, commit f18bba1), written by flow/gds_digest.py: level, layer group, sha256
mrc_chan whole a99c567254cb94d8ed41c119ec1edd7e8d4e2de3a0c0ef57825ab0a5c931f815
mrc_chan base_layers 8bad09941fd302de31889895c583178f6a419172753b7ddc87e568578f7e1a82
mrc_chan Metal1 658fd4d0b085fa749fa1d9fa4908912ab5f28f00dc8ee2d304d7f934c19ff1bc
mrc_chan Via1 551fb561e9a785850632f6f9cdc4292695bc7259f3fbf39a993cc9db9163781e
mrc_chan Metal2 77477b6d783089644cd77916049b29d588c23078236153e09f7d39e705898dac
mrc_chan Via2 65e5637f0ff62d8e2bc4e033766e4261db90983d45be00f42c4f8bab467b27f0
mrc_chan Metal3 38aaa2deeb7b42ca52bf2761c93cad455742dd91d976d17a6207aed6a553208e
mrc_chan Via3 b541672b9f48b10933d74f1cd8ded61a1d1e52c22b65218065ac9362b26988d5
mrc_chan Metal4 66aa9c00a7b0fd46855fdbbdc6db9787e7f44d7967c34c1ab36901b46018cba0
mrc_chan Via4 faf97100f03ce84d1228a0a122392d5eb1117fb3bd564265ad35c16f5de50cc8
mrc_chan Metal5 6ed7df5d15390406a3bc285b91ac035315a8685df02a1975f603a2c947a257f2
mrc_chan TopVia1 2c0222aba535dbceb7068de6d225e1487db77edbf00d77a489b4459f2e63dfa6
mrc_chan TopMetal1 8392a3fa4b62ed82b6b8823fb9722a79e15922ca7e2e4531af3cbf03464afd73
mrc_chan TopVia2 none
mrc_chan TopMetal2 none
oronsay_mrc whole 2907880677af1916fd311582ed4fe870e65a6eef4bbaefac8e6706dc281b3af6
oronsay_mrc base_layers adcd067dc7215322637a741ed71912dfe6064840b92fa075b8cde80d380f88d0
oronsay_mrc Metal1 cebb0381bc33ef533d5846c2cfb30f7319d1ee00ce6878edf4c6924faee1052d
oronsay_mrc Via1 620b0e0c5e0ece1ba0c24c2aab7dc949e48628829540cb7e9be5a5939b3c44de
oronsay_mrc Metal2 d9a48fdeecb12569c3e9e0cb8d96475ce5f4fd88bc3422f2c0e10eaa9664f7cc
oronsay_mrc Via2 3c4bccdd91434c1556b06b76058e121c041f99fd9c5447b594f605bfb36cebf2
oronsay_mrc Metal3 a5052594ac773c1cdc816edd47305bd814a296857c5079f8e9f6c3bad45f1868
oronsay_mrc Via3 d7892b1822e65cfc48b77d2ba17f3d0bf59a0b03471b461027a016dcc9f70b87
oronsay_mrc Metal4 9273e9c76138ba939af2494128c71d6741c626889b2d40b69aa759bbfd57422e
oronsay_mrc Via4 7f9e5b2617fbe4fe13fcd75fa00e97797a110555ac3ea9df3e2545ed80dbb403
oronsay_mrc Metal5 d9f0fbc9e988ff6eabaf60258e3c60cead61e1397b595bce0657e6908b90475a
oronsay_mrc TopVia1 2fffbeff04c54e43fd6f0c61019af31e52822c08a703db43b61a6dd345c8a86b
oronsay_mrc TopMetal1 30cfb536dc65bb1889835a63daf9c69b000f973a316881d030f64c6bfb4bf1e9
oronsay_mrc TopVia2 a6402d1a15ccd351619f060e76614d7b563be61a936b7ecac2601b754ac5504b
oronsay_mrc TopMetal2 cd9a714eb6d89dc10fc45ad93685586ebdccfa44699c1126985642ab25d11ca7
