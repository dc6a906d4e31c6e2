--- /dev/null
+++ b/tests/cases/output_stall/in.hex
@@ -0,0 +1,1340 @@
+f20af568
+e4480970
+e88814db
+fdca196c
+16431b98
+24cc1ba3
+24ac18d8
+17da1575
+03a412b3
+f0020c88
+e5290005
+e56ff4ae
+ea38f753
+e9890810
+e036143e
+d6340a0d
+d804efba
+eb1bde4d
+06fde3a2
+199bf1cf
+165cf1ad
+03d1e018
+f713d058
+fc1cd2aa
+0540e1af
+fab9ecc7
+dc80ed8f
+ca68ec24
+e098f20d
+1096001d
+2b331011
+15271a1f
+e6ec1803
+cf35085f
+dcaaf2b4
+f278e39c
+f238e0de
+e218e448
+e096e672
+fb24eaaa
+1e8bf917
+30810df3
+2caa17bb
+22450b5e
+1db1f490
+1e50e9e6
+1ffbf1c2
+234afbc7
+2823f80b
+278bec47
+1a9cea0d
+0644f46c
+f9a1fa34
+fe5fed1c
+0d9ad6fd
+16eed098
+10d4e438
+0084001d
+f3e20976
+f590f931
+0543e221
+1833dc8f
+2078efb5
+179b0db4
+05b520a0
+fccd1ae4
+0819007e
+1e0be4c4
+26f4dcbd
+159aedec
+f8070856
+eb431451
+fcb80952
+1b22f5d6
+291bedbf
+1c6ef31d
+06adf5cb
+ff18eaf1
+0966de3f
+15b4e4d4
+15a90084
+0b8d189d
+032e133e
+00f1f14e
+fd7ccd0c
+f190bfa1
+e0c1ccbb
+d53ee6d2
+d35b000b
+d5c2120b
+d67b196a
+d782127f
+de3cfee5
+e7b5ea1d
+e79ae2a5
+d7d8ecc1
+c6b1fe41
+cd1508e2
+f2780846
+1ebc044d
+2f820628
+1c4e0d72
+ffc91186
+f96f0bc0
+0b89fe92
+1de1f34d
+1e3ef1c5
+137df877
+0d1afbd9
+09baefe0
+fa73d5d6
+deaac066
+cf70c497
+e4e4e2e7
+14a90208
+36bd05ce
+2f8ced17
+0decd5ba
+f884df93
+01fb0c6e
+19013dcb
+22f450c3
+1a203aab
+0a9b0d73
+faf9e5f0
+e70fd775
+d1fce2a4
+cec5f920
+eb930aae
+197e1375
+35af1d7e
+2dbb3105
+131e44d3
+05f0449f
+12122940
+276b0434
+300aed41
+2547e8f0
+0fcae949
+fcc4e622
+f79ee9ab
+057afe21
+1da21628
+29cc14b2
+18aff044
+f3adc677
+dad8c2f9
+e5caf137
+0b0f2c54
+2a7942f3
+2dce2a85
+1ad109b9
+05d50cb7
+f9a6324d
+f15d4c12
+e618340f
+db98fb85
+dbf1da71
+e8a0efec
+f45a1ccc
+efd925d5
+dd25f7d4
+d22bbfc8
+e3f9bb08
+0e67f46f
+335237cd
+35924756
+155c17d2
+f011d5c7
+e379b4b8
+f357c0ad
+0b59df57
+1668f5b3
+1077029d
+04b3133f
+010526ca
+0c3e2925
+22740bfa
+364bdd90
+389ebfaa
+2496c809
+04c9ed91
+e9541377
+d9662268
+d20616be
+d222fce8
+e08de5ec
+0136dd72
+285fe313
+3fafea4e
+39eee5e3
+1e3dd7a1
+fdd7d1fb
+e367e42d
+d0ea054e
+c95319d3
+d2ac10d3
+ec23f717
+0867e877
+17b7f1ee
+1688077c
+0f301524
+0d3e1280
+11ae0484
+1379f424
+0977e950
+f39dead3
+dd1af985
+d53809d4
+e2050a54
+f7fff723
+02c7e2cf
+fa5ae439
+ee0dfb6c
+f55a0f6a
+14810a91
+3456f3e0
+3838e602
+1a7befa5
+f08e0435
+d5870d4c
+d4950435
+e622f521
+fa92ed28
+04f8ec86
+007bebe3
+f27ae8bc
+e84ee712
+ed6de9aa
+ff9dee13
+0f42f052
+0f95ef1c
+0539ebc3
+001ee8a1
+0748e8d5
+0fccef16
+0a5ff9b3
+f65400fd
+e2ebfd49
+debcef7a
+e9a1e1c3
+f867de3f
+0340e602
+0cecf359
+1af30285
+29d51426
+2d3f2677
+1e503072
+0757278c
+fc410aa5
+052ee642
+1433cd58
+14f9cc8b
+056ce121
+f8befa8a
+ff6806da
+11690188
+16f8f6e8
+0609f6a0
+ef4901a2
+ea250914
+f983014f
+0ab7f25a
+0cebf080
+028704d7
+f9a1222b
+f8fd3368
+fa66315e
+f5fc2689
+ec861f7e
+e4411cd6
+e0351663
+de97093c
+dde8fd6f
+dff8fc5a
+e74604ad
+f3770b3e
+025407af
+130cfe12
+2545f9b9
+337cff44
+31f00696
+19830380
+f595f2da
+e128dde2
+ee94d1b3
+116ad574
+2707e7e6
+1a180269
+faf91b13
+ef17263d
+07ac1c50
+2df8021a
+3bafe932
+245ae2c0
+018cefec
+f61e0143
+0a110705
+25640083
+2b68f903
+1738f7ab
+fdc8f849
+f7aff543
+0a6af21d
+256ff65b
+325f001b
+2736032c
+0b3df8a0
+ee28ea50
+dc97e8b7
+db66f668
+e92503eb
+00600233
+191ef3c2
+2b8be75f
+3378e621
+30dcecdd
+24bcf546
+0fbcfe14
+f557083d
+de7c11a6
+d48016db
+d7ea1754
+df4b13ea
+e26b0b81
+e4a2fdc3
+eeddf0b4
+ff41edf7
+05d7f779
+f7410229
+df710061
+d8d1f185
+edade39e
+096ee401
+0ed6f138
+f9c5fe4a
+e31301fa
+e258ffcb
+f3e601ed
+01b50cdc
+00501aa9
+fa402144
+ff3e1bdd
+10c70e9d
+229f027a
+27defd66
+1a5efd7e
+fbc3fad2
+d8ceee76
+c95bda03
+dfd1c924
+10e1c99e
+339bdef8
+265ffd4f
+f4eb1108
+cfff0d79
+da18f688
+029bddcb
+1a11d595
+06ace341
+dc67fb73
+c1410b8f
+c40008e0
+d5c3f8b6
+e57fe9e9
+f3d9e637
+0840eb26
+1d14f20e
+21fbfb60
+10a70c21
+f64420f8
+e5b02ba4
+e5eb22ff
+f10f1070
+fef4058d
+0a0504e7
+0c39fd0b
+0154e00a
+f01abbec
+e9cfb28b
+f821d58a
+0d330eca
+0ec6321f
+f4cf2712
+d678fea0
+d26edf20
+ed1dddb1
+0cefeec3
+1749fa93
+0a14f95a
+f68cf62f
+ea91fa04
+e693fdd9
+e6faf6bf
+ed0fe95c
+fa06e7a4
+0673f9f4
+05d41230
+f3ad1b37
+da72110d
+eb9c2f6c
+0dff372b
+37f235ba
+350d203b
+fd58f8ac
+c584d424
+c431ca17
+f341dd2c
+19eff8c2
+1134066d
+ee520326
+e347fdf1
+00ce044f
+258d1353
+28f31c02
+099b13f8
+eb010020
+ec46efb8
+08b6ed57
+200ff501
+189bf9e7
+f79df5eb
+da79f0ac
+d962f41c
+f0cafc5b
+07dff8fe
+0c1ee16a
+03d0c432
+03d4bc4d
+157fd58b
+2b00fe6a
+2f3e180d
+1dae13fe
+067500b9
+fc67f920
+037c087d
+12221fa7
+1f442579
+29841120
+30f1f37e
+304ae664
+2222f2a6
+0bf507b6
+fe250ceb
+04bffa84
+19ace230
+2999df75
+2792fdb4
+18ef2a77
+0c2d41d1
+078e2d2a
+05aafa33
+015ed203
+fdecd4c7
+ff68fc36
+ff65239d
+f0ce2dcf
+d1d71fe6
+b5b514d2
+b65b1acd
+db20248b
+104d1ea3
+38540c15
+429f04dd
+326c1754
+163131d3
+fe25316c
+f7ac0808
+07f8cff3
+2521b4f6
+37c9c8df
+2c23f20f
+06c30908
+e68404c9
+eb2701bb
+150d19a8
+3fde3e47
+42b34830
+187f29b0
+e6910322
+d8b8fb7a
+f8100f4c
+252d1722
+37bbfce6
+2257d9cc
+fb83d593
+e852f2e4
+fcf20b8a
+2bd8ff99
+50c3dae3
+4f8dc49e
+2b93d1a3
+00eff11a
+e75c0506
+e0770455
+e39afffe
+f1000b56
+0ddf253f
+2fd73841
+3abb2f11
+2e2d2639
+21ea1975
+fef8f8d6
+f103d6f3
+ffcbc9b9
+1324d6b3
+1815ee35
+11b1fc65
+090ffe1d
+fcaf01f5
+e73a140b
+cf562c2b
+c6b03471
+d7f42243
+f9ee04eb
+162df75a
+1b4d03a5
+0a0a1914
+f3a3215c
+eb3a1b4a
+f4e619a9
+01e52876
+01183bf3
+f4503fc8
+ef2030ff
+fca71eeb
+0dd4133f
+0be30509
+f9b1eaaa
+f4c8d180
+0f8cd66b
+35010313
+3e343a93
+214250c3
+fed335b1
+fc2105c8
+17a3ecdd
+2c0bfcf4
+1c2623d5
+f26043c6
+dcc9f1c0
+e098fdfc
+fdbb1f18
+18f939dc
+12c1376d
+eedf17f2
+d4b7f356
+e2e1e6e0
+0b85fc98
+25f921b5
+1f923726
+0edb2e63
+138e1578
+2dbb064b
+3e460c82
+2d3f1da3
+062827a2
+ea1e22de
+eacf1604
+f9fc0cbf
+fe480d27
+f2281426
+e88e194c
+f2e116da
+08d90fea
+109f0e2b
+fdaf1764
+e0d12594
+d5dc2c0d
+e5d4249b
+018915c0
+18260b8e
+29bf0b97
+3de81130
+4e171482
+45d611f2
+1d320a4c
+eb69fefd
+d557f1c3
+e7dce861
+0a4aec21
+1aa600a3
+12dc1adc
+0ad72676
+16a01947
+2b4effc8
+2bf5f07b
+0d87f203
+e582f3e2
+d36ae5f6
+e13dd1ff
+fdc8d2e8
+122bf10e
+1722126f
+157717cc
+176c031a
+1da7f2ea
+1f92f737
+1295fb5c
+f31ce5b6
+cba0c1dc
+b212b869
+b772db46
+d5970af1
+f0241ade
+edfb0729
+d359f5d6
+be41031a
+c7341d60
+e8621e17
+05d8fbc1
+0b87d551
+fe98cc62
+f213dfe0
+f124f215
+f868ecc4
+0093d6ae
+07c5c787
+0e36cebf
+0fcee848
+0711042e
+f5c613da
+e66a1310
+e2ce09b2
+ea880432
+f4690717
+f8570abc
+f641066e
+f3a3fe2f
+f422fef1
+f6610aba
+f70a0ffd
+f4c6fd69
+f167dc57
+f143ccc3
+f9a6e15a
+0cbc06d2
+240c1798
+308505d2
+257ce8f6
+068be00d
+e733efc0
+d9650410
+ddfe0ce7
+e9aa0db7
+f6561094
+082e14d6
+1f1d1233
+2c30089b
+1fd70381
+00ce0af2
+e9641783
+ea2e1a5d
+f77f0ece
+faf7fefb
+f185f7c4
+ed9dfc2e
+fc2a056b
+12b40b1a
+1dcc0844
+18a9fb3a
+0d9ae6ac
+0400d520
+f9b6d655
+eeacf132
+eb2e1644
+f3d526c9
+ff0810e6
+00c4e510
+fd27ca0a
+0347d884
+144403bd
+1b45273b
+0723290d
+e59c0d00
+d819eaf5
+ec06d965
+08a5e0fa
+0ba5fc01
+f2761a8a
+ddf22974
+ec111d4b
+1530fb8a
+3429d818
+2e12c6e3
+0c79ce47
+eff1e4d0
+ed5bf952
+fc77fe15
+075af16f
+049edf6f
+fd81d902
+fd52e524
+02d0fa8a
+052d0a0e
+02230e7f
+00050ee5
+024e1169
+034d1228
+fd2c0b0e
+f4bc0018
+f514fc48
+01be029e
+12af08c2
+1e8503e0
+23adf675
+2552ed06
+2397ef75
+1b5cfaa7
+0c5b0767
+fbb01189
+f02a16a9
+ee5512e9
+f61f046c
+0074f21a
+014aea74
+f33bf727
+e2fe111d
+e6972378
+027a1e46
+1da00797
+1b19f766
+ff0aff6b
+ee511846
+034b29ac
+2c222472
+3edd1098
+2af70090
+0990fb62
+fa05f808
+fcb4ec9b
+fbbadc8b
+f016d598
+ed2de0ec
+03c4f9b6
+259c1177
+31201b71
+171c1509
+ebcf05d0
+d0c6f875
+d423f245
+e980f037
+fe1eeccc
+0c9be902
+1aaeecbf
+2984fbbc
+30050c19
+26760d15
+1256f97f
+01dfe0bb
+fdafd8fd
+0384e886
+0ebfff54
+1e840818
+2e57fd4a
+2ef2ebab
+12f2e1f2
+e53ee1ac
+c80ee1c2
+d3ebdcff
+fa83d9b3
+1342e1c1
+06bbf5a9
+e73d0a86
+da9b151b
+f0151436
+123f0ef7
+21b30b32
+1727086e
+07440408
+0823ff66
+18a9ffb2
+242907ea
+1b6114a5
+054f1def
+f5811db0
+f4911583
+f7f60e16
+f2b30f82
+e82f18ba
+e8251f59
+f8ff19ff
+0db20b77
+15130164
+0e84057d
+0911110b
+0f761263
+1bfb0068
+21e1e6ef
+1cabdd31
+1142ef16
+02e6105e
+edff268c
+d0e71f5b
+b5f7feea
+af3dda7b
+c5e3c686
+ee44c95f
+0ec6dc91
+1599f6c3
+08c2112b
+fdfc24d2
+01132910
+06201a9d
+fa3203a3
+df57f6a2
+cea1fcf1
+da260c10
+f4c81040
+0194024d
+f903efd4
+f328ebc1
+072df872
+299e04c5
+375bfe82
+2146e4b8
+005cc890
+f751bf8e
+08bdd43d
+16f7fd97
+0b8421af
+f1ff25f5
+e63105db
+f0dbdb96
+00a0cc1e
+0296e45b
+f6da0b3b
+e9d21a20
+e1b90369
+dad1deac
+d326cee9
+d176dfa7
+dd24fd59
+f3f80d8c
+0c870a3d
+202d03e3
+2e3f0a78
+36c7189b
+375719a4
+2f2403f1
+08ee4039
+0a454fe8
+f9b338f7
+e8bd1265
+e994f9ad
+fcc2f565
+142df6a5
+244bf4cd
+2bb2fbc1
+2a48188c
+1a9c3f6a
+fc2150c3
+e0053a70
+df2b0dbc
+fd7bef4d
+1e80f296
+211108a8
+05361295
+ec34015e
+eface3ba
+02d9d738
+0601ebe3
+f26613e2
+e4292ed7
+f4a52746
+17050571
+2631e4c5
+12bcd91f
+f5eae1a0
+f29af26c
+0c4d0271
+25e20bbf
+2677065a
+15c2ee1a
+0f2ccec6
+1eb2c0e0
+3312d32b
+3372f9de
+1c051a52
+009f2733
+f6032b31
+fed7359e
+0fcb4329
+1ec3418b
+27c6298e
+26f40cfb
+17300423
+fa9b1104
+df551ca2
+d59d128b
+e125f8b8
+f6ede7c5
+0910ef80
+11710892
+117d1f35
+0cc52565
+06c91a8c
+030d0909
+03290007
+04b80a12
+045b223e
+0323338e
+05cb2abf
+0d8f0d0c
+15a7f8c0
+1a510783
+1e992fb1
+26594a0a
+2be93a26
+22850d02
+06c5ea44
+e89de987
+ddf0fcb5
+eb330546
+fecff848
+0569e8e4
+fe5cf0d9
+f7e3123a
+f9b131c3
+fa072f67
+eabe0543
+cd70cfc8
+b636b73f
+b95cce12
+d79e010b
+fd4d2802
+143d2891
+15c50b03
+0cc3ee59
+0901e84f
+1186f260
+208bf750
+29c4efd0
+2524eb0a
+164ff89c
+09f31082
+09a91915
+120c05df
+168ee9bf
+0fabe45e
+0341ff36
+fd79225d
+02ec2d31
+0c8916ab
+11aef3ec
+1262e258
+13aaedc3
+13d008f6
+09221ac3
+f0521271
+d84df488
+d7e3d747
+f4b6d089
+1987e312
+2b2efc67
+254106dc
+1b2ffedb
+1d6cf4c6
+25c3f8f8
+2367087e
+14c810d3
+0b8c0600
+15c7f17d
+2b28e94d
+3616f85a
+2b9a10d2
+152817af
+043eff7d
+015bd7e0
+0798c0cb
+0bcacc93
+061feecb
+f9030979
+f0b40a24
+f808f896
+0a85eaf5
+155fef65
+0b8e01ea
+f76b1309
+f12c1423
+021400ee
+186ee4d2
+1ce2d77e
+0e0ceb01
+ff94164a
+0055367f
+0b703008
+16510ec3
+22befbe1
+37670f25
+4ad5320d
+452b3a8c
+1d641e7f
+ebedffd4
+d5120194
+e2311bdf
+f9652751
+fd0c116e
+eb06f606
+d83afb88
+d5821fb0
+e23536dc
+f57c1f73
+08c9e993
+1564c3e3
+11c1c6ff
+fbd2dea3
+e3f6e835
+e2b2dd5d
+fe2fd6b4
+1f43e7d2
+27150556
+0f69150f
+f1920faf
+ec04063b
+04130621
+237304ed
+309ff155
+26c4d25f
+16ebc741
+14c0e3ec
+232a16bb
+32443a0f
+2f5c3d21
+178d31a7
+fa782fe2
+e97637bd
+e597367e
+e27d25a1
+daae170d
+d9e11db8
+ed5e3251
+0e2f38e3
+23c3212a
+1ea5f984
+0a58deac
+003dddfa
+0c61ec31
+2391f60e
+3179f409
+2a11edd5
+0e12efdb
+e740ff6d
+c5d21660
+bb78277d
+ce2f2863
+eedb18ad
+04ce0011
+05bae6f2
+fcf9d2ed
+f867c992
+f582d048
+e98ae578
+d825fd45
+d5020b22
+e98b0f96
+02a1173e
+038628b7
+e8813760
+cc232e3c
+c7a3089a
+d768db19
+e534c1b5
+e637c76c
+e3c4e0f2
+e7edfa56
+ee04059a
+ec6000df
+e5c1f6b3
+e6cbf80d
+f37a0d8a
+004c2a31
+01723365
+fa901e0c
+f890007f
+ff2afc52
+0563140a
+055f2316
+06a20920
+11c9d6a7
+1f30c000
+1bfbe093
+026d17a2
+e5a32bf4
+dddc0cac
+eb8de23d
+f62bdded
+ead403f2
+d5922c82
+d43832ee
+f0c018cf
+115afb84
+13ecf202
+f583fb14
+d63506c0
+d4260788
+e9e6fa42
+f86be532
+eec8d454
+dd9fd2b4
+e00ce16d
+f9e4f4ef
+15a9fe67
+1fe8f9bc
+1947f12b
+0c06f263
+fbb500e9
+e89a130e
+dc831a54
+e5d70e52
+026df320
+1a06d8fb
+164dd2d7
+fc1fe66e
+e48a03e5
+dde811fa
+ddb5067e
+d497f189
+c7d3ec7f
+cc5afd79
+e9550f87
+0a450994
+14d1ea4a
+06f1ca01
+f6cac162
+f573d1a0
+fb83e71b
+f7b3ef8c
+e9e7e923
+e52edda1
+f657d67e
+11c9da01
+2143eda9
+1e9b1165
+176d365f
+170542f5
+176928d8
+0dbef78e
+fdc3d367
+f659d531
+e9bf264c
+d137041b
+d29ae91d
+e255ea84
+e7c60333
+dc181878
+cfba16a5
+d1a20526
+dbcffb75
+ddf204f5
+d4691492
+cbad153e
+ce3902db
+d7d9ef1d
+ddb0eee8
+db9f0648
+d4ae26d8
+cc653e62
+c7ef44f2
+d21b3e67
+f2eb31d6
+1f03222b
+37a00f30
+2538fb31
+f2a1ecad
+c6e0e924
+c0c4ef61
+dbccf7d9
+fa5cfaae
+05eef5f8
+00c7eeb8
+faf4ebfc
+fd03f0cc
+00b7fa6f
+fb770442
+ea8a0c28
+d4b21238
+c42f1513
+c1381121
+ceec057e
+e86ef8a6
+00a0f428
+0a3af986
+041bfe19
+fb83f6a8
+fe60e729
+0bf3e179
+169af15c
+14730d47
+093e1f18
+fe5a1a57
+f6cf057c
+f07cee24
+ed7ddad2
+f477cc8c
+0564c9ca
+13dcddab
+125a0795
+025530fb
+f4943cb5
+f7a023ae
+0847fec6
+154df080
+1196046c
+012c256f
+f3c93392
+f35421ec
+f9b20004
+f99fe8ad
+f044e91d
+ea0cf835
+f34e0363
+06d80150
+1108f776
+0589ef9e
+ed6eec30
+dc19e99d
+da25e897
+e155efba
+ea04ffa1
+f30b0aec
+fa3e0282
+f6d6ea02
+e560d897
+d5ace0c4
+e00ffad7
+07500c6a
+2d62046d
+2f8bebc1
+0cc2d9fa
+e836dda2
+e37af15d
+fb6e0509
+0f670d74
+08130b28
+efc40590
+e2cb02c2
+ef0f03a5
+097404f8
+1f1d0153
+27b7f3d5
+2527dd5a
+1a2bc8d0
+09f7c66b
+fe02dcbd
+004bfda6
+0af20f6e
+07350639
+e7d4f333
+c13ef423
+b9eb1232
+dd8d366f
+0a254319
+1420345d
+f89121a3
+dfc41fa2
+ed322921
+18622911
+3b9f15a8
+3fc4fa75
+2d86e926
+17bee6d2
+04afea96
+f34aead4
+eb1fe812
+f7d1eabf
+143df803
+268a0aa9
+19bb17e8
+f7601a28
+dfee14c5
+e8660d18
+04060413
+120cfa90
+feeff7ff
+d5c10425
+b3bb181e
+af3d1eee
+c9d80df5
+f2c0f84b
+11ccfd76
+15a821c4
+00a041d1
+e86636ab
+e3d003cb
+f5bdd775
+0b9eda78
+1246056c
+098f2a54
+00262520
+fe4dfd0c
+fbb6d780
+ed64d122
+d8b9e741
+d1a9022b
+e39f0e3a
+0019093c
+09eefcbd
+f489f233
+d4feee6c
+ce5ef369
+eb4b001d
+0f100d7c
+121910bb
+ecf90555
+c24ef474
+bb16eeb5
+dc1afbea
+028f119f
+09d71c98
+efc114dc
+d1c1069a
+cac904c1
+d9091387
+e55b230d
+dfc0204e
+d0b4089c
+cf00e9d5
+e6fbd2bc
+0c73c8d5
+2461cce5
+1e22e0d7
+05c70200
+fb3a2140
+10e12b0c
+32d41aee
+3701016e
+0b36f28d
+ce32f21d
+b313f654
+cc9cf973
+fc2bff2b
+16e007b0
+135a08ba
+0aaafb3a
+1094ea9f
+1878ec2d
+084e04ff
+df092021
+bbea24a0
--- /dev/null
+++ b/tests/cases/output_stall/out.hex
@@ -0,0 +1,1355 @@
+00000000 -1
+00000000 -1
+00000000 -1
+00000000 -1
+00000000 -1
+00000000 -1
+00000000 -1
+00020002 0
+00140009 1
+ffd7ffba 2
+000f0080 3
+003dffb1 4
+ff6fff55 5
+005f01cb 6
+00c1fe94 7
+f725f8e9 8
+e76e0165 9
+e4cb1246 10
+f66a1987 11
+0fa01a5a 12
+21e31c07 13
+263f1a0d 14
+1cd0163f 15
+0a1013a5 16
+f54a0f17 17
+e72a043c 18
+e46ff720 19
+e8f6f4ae 20
+eab7027d 21
+e39c127e 22
+d87c0fa5 23
+d5a6f7e9 24
+e3c9e146 25
+feb7e00a 26
+1605ee2d 27
+199df3e8 28
+09bfe634 29
+f918d38b 30
+f913d002 31
+03aadcdf 32
+00a3ea8e 33
+e60cee1d 34
+cc42ec2c 35
+d5a4ef5c 36
+0233fb5e 37
+28060b81 38
+2049181c 39
+f4561a2e 40
+d2210e49 41
+d5f5f922 42
+ed59e6e5 43
+f4ede0a0 44
+e6b9e33e 45
+de00e601 46
+f0e7e89f 47
+14caf38a 48
+2db807e5 49
+2f5e16eb 50
+2525110b 51
+1e56faff 52
+1ddfeae8 53
+1f5eee28 54
+2202f9c4 55
+26d9fa9a 56
+28d9ef71 57
+1fb9e905 58
+0c3cf0cf 59
+fbb7fa30 60
+fb33f2e6 61
+08d6dd04 62
+157dcfa6 63
+1422dc34 64
+05a6f8a7 65
+f67a099b 66
+f354fffe 67
+ff87e820 68
+12fcdb78 69
+1fb3e7d3 70
+1bdf04da 71
+0b0b1d34 72
+fd981f57 73
+02c5099c 74
+17b0ebc0 75
+26d2dc3a 76
+1d28e6ae 77
+006600fb 78
+ebfe1345 79
+f4e40e83 80
+1288fb24 81
+27c8ee4a 82
+224df0d7 83
+0c87f647 84
+ff25ef53 85
+0521e0d2 86
+12d7e018 87
+1720f716 88
+0eff139a 89
+0515187d 90
+0148fd23 91
+ff1cd65a 92
+f5d3c0a2 93
+e583c6c3 94
+d796deb5 95
+d318f933 96
+d5150dbe 97
+d68418b7 98
+d6d11649 99
+db9105ad 100
+e537ef98 101
+e93ae304 102
+dda5e86b 103
+ca5df962 104
+c7ac0727 105
+e4fd0965 106
+130b051a 107
+2ea504a3 108
+24bd0b09 109
+072b112c 110
+f8460e98 111
+04d302c7 112
+19d9f5ca 113
+1ff4f0f6 114
+16c3f615 115
+0e3afc00 116
+0b4ff551 117
+00b3de35 118
+e6ddc4ec 119
+d084c035 120
+da49d862 121
+05c8fa96 122
+30590820 123
+35e2f5db 124
+184bda37 125
+fbabd84f 126
+fc70fcc5 127
+12b230d2 128
+227f4f60 129
+1e6544ce 130
+0f6e1b9e 131
+ffd2efb4 132
+ed71d8d9 133
+d741dd75 134
+cc7df289 135
+dfe206a4 136
+0c18113f 137
+30fa1963 138
+339f2a1e 139
+1b453ff9 140
+077b47a7 141
+0ca23395 142
+21a10e96 143
+2f81f1b9 144
+2a1ee8d2 145
+167ce969 146
+0157e706 147
+f70ee6fc 148
+ff73f681 149
+16991040 150
+28f418e0 151
+20eafd82 152
+fedbd0aa 153
+debebe82 154
+de81dfd7 155
+ff1a1c99 156
+23d14184 157
+302734d2 158
+21bb1115 159
+0b680701 160
+fcb025d8 161
+f45d48c3 162
+ea1840b1 163
+de110cce 164
+da23df22 165
+e3fce4b9 166
+f22010be 167
+f36f2964 168
+e32e09c3 169
+d2c7cdb7 170
+dad9b540 171
+0073df05 172
+2b2f2690 173
+39a149b4 174
+216b2a7b 175
+f984e804 176
+e372b9b4 177
+ec2cb9af 178
+048fd627 179
+14fcf04b 180
+138afec8 181
+08060d6d 182
+00e221a9 183
+07962b7c 184
+1b731795 185
+3179eb0a 186
+3a00c4bd 187
+2c2cc141 188
+0e54e0ce 189
+f07b09e2 190
+dd442126 191
+d3be1cbf 192
+d107055f 193
+da23ebd9 194
+f5aade46 195
+1d14e054 196
+3b5be894 197
+3e74e856 198
+2792dbbc 199
+06ebd172 200
+ea4edc58 201
+d584fba6 202
+ca3516df 203
+ce0a16b6 204
+e36dff0b 205
+0094ea67 206
+14e0eccb 207
+182300e6 208
+11511296 209
+0d1b14cc 210
+10350944 211
+13d9f8ae 212
+0dcfeb6a 213
+fac0e8d7 214
+e2dbf463 215
+d5650634 216
+dc770cc4 217
+f1b3fe42 218
+0178e761 219
+fe23e0ed 220
+f07ff38d 221
+f05a0b99 222
+09c80eba 223
+2ca8fab0 224
+3ac4e772 225
+25daea5b 226
+fc9efe63 227
+db160ce1 228
+d26008a4 229
+dfc9f98c 230
+f4e6eea5 231
+033cec5e 232
+031dec5a 233
+f6c6e9d0 234
+e9e0e750 235
+e9e9e8ac 236
+f97aece2 237
+0bc4efeb 238
+110fefa6 239
+085ceccf 240
+0028e961 241
+040ee82e 242
+0e04ec70 243
+0dcbf652 244
+fd1bffbb 245
+e796ffe5 246
+de03f46c 247
+e52de558 248
+f3f1de16 249
+0029e2d2 250
+0996ef07 251
+1642fd97 252
+26190e47 253
+2e6220f7 254
+24cd2ec6 255
+0e352c6d 256
+fd9d14e8 257
+00cdf0ce 258
+1016d27b 259
+166ac9ec 260
+0a87d975 261
+fac7f3ab 262
+fb67052f 263
+0c4b0456 264
+17abf954 265
+0cc3f50f 266
+f516fdfa 267
+e9380869 268
+f3ba0540 269
+0699f650 270
+0de7ee9a 271
+061bfcd1 272
+fbb319d7 273
+f8f43064 274
+fac933a2 275
+f86529e0 276
+efcc2113 277
+e6901de2 278
+e13e1961 279
+df130dd5 280
+ddf10073 281
+ded6fbae 282
+e484020c 283
+ef850a4e 284
+fdc109d1 285
+0dcf00c4 286
+1fc7f9a7 287
+304dfc67 288
+34d10484 289
+230605a3 290
+fff6f8e3 291
+e3d2e40e 292
+e6b8d411 293
+0650d287 294
+238fe0ce 295
+213cf9d5 296
+041b148b 297
+ef2d251b 298
+fd832188 299
+23a00a6e 300
+3b86eebe 301
+2df1e1dd 302
+0aa0ea91 303
+f5dffce1 304
+01e806dc 305
+1e7102d9 306
+2cadfa4a 307
+1f02f738 308
+0437f84e 309
+f696f69b 310
+02bef283 311
+1dc5f3e1 312
+30dffcd0 313
+2cf3033a 314
+1472fcb7 315
+f5eaedfd 316
+dff6e79d 317
+d9e3f1d0 318
+e3bc0152 319
+f8ec0495 320
+11fcf862 321
+26cde9af 322
+31fae4da 323
+3275e9f1 324
+2936f253 325
+16d0fb13 326
+fd6f0525 327
+e47c0f6e 328
+d61f1645 329
+d633180e 330
+dd8915bf 331
+e2130efd 332
+e3750287 333
+ea99f427 334
+fa53ed63 335
+05cef3c0 336
+fd99ffd0 337
+e5f602db 338
+d7b4f710 339
+e50de6f2 340
+0211e220 341
+1044ec72 342
+019bfb24 343
+e83f021f 344
+dfef00ca 345
+ee040092 346
+ff3108e0 347
+024216da 348
+fbd02092 349
+fc7c1eb4 350
+0b0212c7 351
+1e2b0531 352
+281efdb2 353
+2073fcfb 354
+0635fc60 355
+e247f3a4 356
+ca15e108 357
+d47dcd60 358
+00f0c71c 359
+2cecd64e 360
+2f88f3e6 361
+04ff0d35 362
+d70b118e 363
+d224ff0f 364
+f5c3e445 365
+16bdd566 366
+101add17 367
+e8e9f47e 368
+c65d092a 369
+c0be0c5a 370
+d01dfea9 371
+e106edbf 372
+eecfe64d 373
+0142e935 374
+1798efa6 375
+22d8f796 376
+17c00606 377
+fe351b1e 378
+e96d2aa1 379
+e4cb27b3 380
+ed611618 381
+faf30778 382
+076804d0 383
+0ce70144 384
+0594eaa3 385
+f438c5a0 386
+e89cb112 387
+f15fc729 388
+07d3fdd8 389
+12002bcf 390
+ff202ef1 391
+de100bf1 392
+cf9ce658 393
+e2a4db87 394
+0480e92f 395
+16fbf837 396
+0f8bfa67 397
+fbe4f698 398
+ed13f88a 399
+e729fdca 400
+e625fa34 401
+ea93ede6 402
+f502e562 403
+034ef2ad 404
+09260db3 405
+f95317ce 406
+e1ce15d9 407
+e1c4237d 408
+032c371e 409
+2f153865 410
+3c0e26d8 411
+11bd05cc 412
+d1b1ddd5 413
+bd09ca44 414
+e2bad5d3 415
+1264f0f2 416
+18980415 417
+f869053f 418
+e205ff07 419
+f518012c 420
+1cde0e5f 421
+2cc61a5b 422
+152917df 423
+f1cf06aa 424
+e7f5f3c1 425
+fed1ec96 426
+1b68f20f 427
+1e48f8f2 428
+027df7bd 429
+e0bff208 430
+d638f29e 431
+e875fa9f 432
+026efc15 433
+0c9ce9f8 434
+05a9cbc6 435
+0102bb26 436
+0e18cade 437
+255af1ef 438
+30c412b8 439
+24da176a 440
+0ccf063b 441
+fd61f909 442
+000c01fd 443
+0df61956 444
+1c32263a 445
+270218d1 446
+2f2efb04 447
+3171e6d7 448
+2775ec5f 449
+129201d3 450
+009b0dfd 451
+00a601d7 452
+12abe816 453
+25f1dc3b 454
+29dbf122 455
+1e2e1d34 456
+10153ec6 457
+091937c4 458
+06890a4c 459
+0248da62 460
+fdc2cf0b 461
+fe54ee8a 462
+00c11a14 463
+f7df2e49 464
+dc8b258b 465
+bc711775 466
+b27c18c5 467
+cd932363 468
+00f8226a 469
+2f5510f9 470
+42d9037e 471
+398a0ebe 472
+1f932abe 473
+04ce35dc 474
+f78f17ed 475
+007ddf82 476
+1b46b7ac 477
+33ddbe14 478
+32bfe552 479
+13300522 480
+ed7407de 481
+e50c00ce 482
+06870f9c 483
+36973393 484
+486548ad 485
+28fa3525 486
+f3810cea 487
+d788fa69 488
+eb650908 489
+193f17db 490
+369a06b7 491
+2bb2e1d4 492
+0603d25c 493
+e9dde8d9 494
+f2dd0768 495
+1d2306a9 496
+487fe502 497
+537ec680 498
+37b1c99d 499
+0c42e77e 500
+ecae0186 501
+e15406ca 502
+e21800a9 503
+eac205a2 504
+04e41e1f 505
+282d3392 506
+39923299 507
+35962835 508
+26041d7f 509
+09f8047e 510
+f202dff7 511
+f7b1ca82 512
+0e13d0b3 513
+17f8e70b 514
+13d0f954 515
+0bc7fdfd 516
+0141ff85 517
+eeb70d79 518
+d6512644 519
+c78e35a1 520
+d0ee2ac8 521
+ef7f0d74 522
+0f7ff860 523
+1c78fd6c 524
+110712fc 525
+fa2120f3 526
+ec211df6 527
+f12618d1 528
+ff7522a3 529
+040836e9 530
+f9674101 531
+efa936d9 532
+f7b423e7 533
+0a461639 534
+0f210a35 535
+ff09f38b 536
+f26cd754 537
+03fcd062 538
+2af8f1dc 539
+40a42a99 540
+2dce4f14 541
+083e4031 542
+f8f715c3 543
+0df1efd8 544
+294eeeed 545
+24861f34 546
+00a53a4a 547
+e019110a 548
+dc0ff1af 549
+f45a1234 550
+13cf37df 551
+19d03959 552
+fb61233d 553
+d8e1fe45 554
+d9f0e74c 555
+fecdf329 556
+21dc1652 557
+250d3328 558
+139c3377 559
+0fa41cbc 560
+256b0803 561
+3c7807a5 562
+36451790 563
+12e625d0 564
+f06625ed 565
+e86e1a68 566
+f5db0ec9 567
+ff390c0b 568
+f6ed11fd 569
+ea2e18d0 570
+ee1418b4 571
+02d911dd 572
+11450d4c 573
+05f41381 574
+e95021fa 575
+d6ff2c47 576
+df9828b7 577
+f9b81a59 578
+12710d43 579
+249c09fa 580
+37e30e68 581
+4b3712b6 582
+4c3c11f1 583
+2c260c3b 584
+f8fc02d5 585
+d75cf66a 586
+dea3ead2 587
+0037e92b 588
+1896f8aa 589
+16e61337 590
+0c41254d 591
+11a21f25 592
+26100692 593
+2ee7f23d 594
+18cef00d 595
+f03bf4e6 596
+d4ffec8e 597
+d9b2d7af 598
+f455cf7c 599
+0d3ee5ca 600
+171809eb 601
+1667195a 602
+166409e7 603
+1b8af521 604
+1feef3e9 605
+186ffbab 606
+fddaef17 607
+d61bcc7a 608
+b58bb7de 609
+b174ced1 610
+cb68ff67 611
+eaf71b15 612
+f24f0f18 613
+dc28f906 614
+c1fbfd61 615
+c18717dc 616
+de1922af 617
+ff31085b 618
+0bd4de91 619
+024ecb3c 620
+f416d8df 621
+efe7eede 622
+f595f11e 623
+fd96ddb4 624
+04a0c9f8 625
+0b7cc9e8 626
+0f9fdf3f 627
+0acdfc5b 628
+fba41105 629
+ea7f152d 630
+e2b70d37 631
+e79d056b 632
+f1f405ed 633
+f8250a69 634
+f75c08c7 635
+f4270083 636
+f397fd82 637
+f5dd070d 638
+f77c10a8 639
+f5d505bc 640
+f1cee639 641
+efa7ce21 642
+f532d811 643
+05fffc0f 644
+1ddf15bb 645
+2f280ce9 646
+2b1befbf 647
+1041df64 648
+eee1e9ce 649
+db47ff87 650
+db900c49 651
+e64e0e22 652
+f2910f96 653
+026c13ea 654
+18c9137c 655
+2ab90abc 656
+2663030c 657
+0abb075e 658
+ee881489 659
+e8351ba3 660
+f41c139f 661
+fbc00360 662
+f49bf8d7 663
+ece6fa51 664
+f62802e1 665
+0c9a09e1 666
+1c8a0999 667
+1b61ff9f 668
+107fecd0 669
+05f8d8f4 670
+fc21d345 671
+f11ee737 672
+eb2b0c56 673
+f11e25f5 674
+fce41b40 675
+010ff238 676
+fcc9ce4f 677
+fedbcfe4 678
+0ed9f589 679
+1c5c1ee0 680
+10c02c08 681
+ef8217a5 682
+d842f519 683
+e2badcbb 684
+00c8dc22 685
+0e20f25c 686
+fbb91250 687
+e21e2842 688
+e4a2246a 689
+083906b5 690
+2d7ae089 691
+32b8c84f 692
+1665c94f 693
+f577ddae 694
+eb2ff4d2 695
+f768fede 696
+0549f668 697
+05f1e42a 698
+fe6ad900 699
+fbc7dfef 700
+00d9f41e 701
+05430684 702
+03940df6 703
+007c0eab 704
+01bf107c 705
+040b1287 706
+fffc0e02 707
+f6df034e 708
+f384fc7d 709
+fd03002f 710
+0e010778 711
+1be50604 712
+2281f9e6 713
+24b6edf0 714
+2442ecb0 715
+1e71f623 716
+116b0355 717
+00c20ee1 718
+f339162a 719
+ee3d159e 720
+f34609f6 721
+fd9af734 722
+0227eabb 723
+f83bf172 724
+e6dc09aa 725
+e34920b5 726
+f96d2291 727
+18030e5f 728
+1f68f969 729
+080bfa3f 730
+f03b10d5 731
+fa2e26b7 732
+2151278c 733
+3dea1583 734
+34160302 735
+12a5fbb9 736
+fbfff9b4 737
+faf5f110 738
+fcb0e121 739
+f2d6d63c 740
+ead4dc1b 741
+fa39f1ca 742
+1c920ab0 743
+3229191c 744
+22b3178f 745
+f8b10ace 746
+d5aefcc7 747
+d012f48e 748
+e221f17e 749
+f838ee43 750
+0814e98f 751
+15b4e9e0 752
+252df585 753
+2fc206ff 754
+2b4c0e19 755
+18ae0059 756
+0524e71f 757
+fcc0d8c3 758
+005de214 759
+0ab8f8ea 760
+198e0715 761
+2a690105 762
+3119ef71 763
+1d97e2ef 764
+f22be18f 765
+cc49e36d 766
+cb5bdff9 767
+ed9bda48 768
+0e9cdd82 769
+0d93eea5 770
+f0660556 771
+db38142c 772
+e75815e8 773
+092c1053 774
+20620b57 775
+1c5808af 776
+0b1f0545 777
+05b50062 778
+1324fe59 779
+229e03de 780
+20861008 781
+0cd01bae 782
+f9731eff 783
+f44418a2 784
+f7d60fd6 785
+f5ab0e44 786
+eb791632 787
+e7081eff 788
+f3621d49 789
+08af0fd3 790
+14c30296 791
+1139026b 792
+0a060d9a 793
+0ce313aa 794
+189a06e7 795
+20dbed23 796
+1e4ddc91 797
+1463e69a 798
+07d4061c 799
+f61522c3 800
+db0425b4 801
+bcfa0bd6 802
+ad92e671 803
+bafecbca 804
+e057c721 805
+063bd583 806
+15e4ee10 807
+0da40945 808
+00ab202d 809
+001729d5 810
+06902066 811
+00400a4c 812
+e776f934 813
+d0dafa87 814
+d42a0901 815
+ed7c117f 816
+008207dd 817
+fc6df49c 818
+f238eb34 819
+fe1ef3b7 820
+1ff4019d 821
+37270168 822
+2a43eca0 823
+07bbcfa7 824
+f4f1bf87 825
+00f3cb02 826
+148defd7 827
+123018cc 828
+fa6a2913 829
+e7ad12d7 830
+eb6be773 831
+fb6dcc85 832
+02cdd9c2 833
+fb1300ad 834
+edeb1a3b 835
+e41f0e03 836
+dc6fe9c6 837
+d3fad136 838
+cfbad939 839
+d7e7f5da 840
+ece30b0e 841
+05670db5 842
+1bce02c5 843
+2a4d052b 844
+345e17b7 845
+3bb014b1 846
+30a409cf 847
+175e286b 848
+09735080 849
+01704572 850
+ef0a1bc4 851
+e5c5fffe 852
+f5bff5f2 853
+0d9af5e1 854
+1feef473 855
+2a14f688 856
+2c490c9b 857
+228133a7 858
+083d4f54 859
+e8664587 860
+dc6d1c33 861
+f21ef57e 862
+1635edcf 863
+24560104 864
+0f7d11ee 865
+f17b0964 866
+eb30ecae 867
+fc68d7c4 868
+071ce242 869
+f98a07e5 870
+e6eb2a98 871
+edb62dc2 872
+0d871074 873
+24d3ebe7 874
+1a34d963 875
+fc2dddb8 876
+ef6ded98 877
+02fafdf8 878
+207c093b 879
+295308d9 880
+1aadf63d 881
+0db0d70e 882
+16a1c138 883
+2cabc949 884
+35b0ec45 885
+251a1182 886
+08cc24d9 887
+f8122a07 888
+fc1a31b9 889
+0c553f8e 890
+1ca443c6 891
+273e315b 892
+2923133b 893
+1db10335 894
+042a0beb 895
+e7001b9b 896
+d6d0192a 897
+dbf901ae 898
+efa7eafc 899
+03f2ea7f 900
+0ff0ffed 901
+12d5193a 902
+0f832521 903
+09591edd 904
+04250df6 905
+02d200e4 906
+047e04da 907
+05771a75 908
+04ae3076 909
+05c13049 910
+0b8d1641 911
+1368fb43 912
+192cfe80 913
+1dfd2252 914
+25bf44ec 915
+2d2a421b 916
+283b1a26 917
+0ff4f106 918
+efbbe6dd 919
+de1cf7c5 920
+e5ae05da 921
+f99dfde1 922
+04a9ebd0 923
+0081eb37 924
+f92a06fd 925
+f9d12ae0 926
+fc9734d6 927
+f1e2154c 928
+d5bcdfa9 929
+b911bbc9 930
+b366c4f1 931
+cc3af2a6 932
+f3a4201d 933
+10f62c1c 934
+17bc1499 935
+0f3af49e 936
+0834e764 937
+0d55ee95 938
+1bd4f677 939
+27e6f18f 940
+2765e9c8 941
+1abef1cd 942
+0ce80965 943
+0927192b 944
+0fba0d78 945
+15d8f069 946
+11f1e1ce 947
+0678f491 948
+febd1933 949
+01ba2daa 950
+0ac41fc6 951
+10b0fd39 952
+117be415 953
+1263e723 954
+1471000a 955
+0ea91757 956
+f95f180d 957
+dde6ffa0 958
+d3acdfb9 959
+e878d038 960
+0e6cdb40 961
+2864f463 962
+28b104c0 963
+1d56018a 964
+1b25f5f4 965
+236ef4e9 966
+25e0028f 967
+1a0a0f67 968
+0ce60ab9 969
+107df6d7 970
+2434e848 971
+3482f035 972
+310008ad 973
+1cc417f1 974
+083e0958 975
+fffbe371 976
+039ec431 977
+0998c53f 978
+0813e3b0 979
+fd3403f0 980
+f23a0d17 981
+f409fed1 982
+0440ed4d 983
+1373eb78 984
+105cfb37 985
+fd810f25 986
+f12b167f 987
+fb7f0899 988
+1230ec4a 989
+1cd1d791 990
+128ee108 991
+02eb089b 992
+00003043 993
+097735e1 994
+13fc1894 995
+1e37fcde 996
+30ac0471 997
+47d1267c 998
+4c813a01 999
+2d3b27d6 1000
+f99306d4 1001
+d7bafe79 1002
+dc3e14d9 1003
+f4bd27cd 1004
+ff8e1a83 1005
+f17cfc89 1006
+dc4cf6ab 1007
+d5031548 1008
+dee9351f 1009
+f0c82bd1 1010
+0322fa09 1011
+1144ca97 1012
+1312c1b3 1013
+0268d79b 1014
+e8f6e8a1 1015
+decce291 1016
+f298d700 1017
+15dadfa1 1018
+2853fb94 1019
+194311f9 1020
+f9a212e6 1021
+ea7308fa 1022
+faf20597 1023
+1b4205d5 1024
+2f25f7d4 1025
+2a31d9bf 1026
+191fc5da 1027
+1219d6ef 1028
+1e0c068b 1029
+308c3141 1030
+34ae3d51 1031
+21d733d4 1032
+03ff2ec7 1033
+ee933615 1034
+e7de3988 1035
+e5612c72 1036
+dddd1ad4 1037
+d9241aa4 1038
+e6c02d25 1039
+062f39bc 1040
+213b2a0c 1041
+22ef0423 1042
+0f91e38c 1043
+ffdedbbd 1044
+05f4e763 1045
+1c57f363 1046
+2ee7f41b 1047
+2e22edd8 1048
+179aed16 1049
+f2f8f9eb 1050
+cea81112 1051
+bc9a25f5 1052
+c7742bed 1053
+e6291f9e 1054
+00ab07d0 1055
+06a6edec 1056
+fe3fd81a 1057
+f76ccb1d 1058
+f548cccb 1059
+ed30dec7 1060
+dc8df7f0 1061
+d3b209c3 1062
+e2160f87 1063
+fd3e13fb 1064
+07da22a1 1065
+f3fd3517 1066
+d49735c1 1067
+c6e317eb 1068
+d117e946 1069
+e073c717 1070
+e4e7c3a8 1071
+e2bbd95c 1072
+e5a1f4a3 1073
+ecd704af 1074
+edee041f 1075
+e748fa19 1076
+e4c8f679 1077
+ef2805e8 1078
+fe85228f 1079
+042633dd 1080
+fdf726f5 1081
+f86a0835 1082
+fc88fa01 1083
+048e0ba7 1084
+06ea21eb 1085
+061e150f 1086
+0ca0e4d6 1087
+19fec03a 1088
+1df4d0f1 1089
+0beb0812 1090
+ee612c55 1091
+de411ae7 1092
+e5d5ed84 1093
+f3a4da4b 1094
+f011f6a2 1095
+dc542416 1096
+d31136d3 1097
+e7472359 1098
+099a028d 1099
+16cef1a9 1100
+0037f742 1101
+dd86051e 1102
+d19d0a6c 1103
+e2a90081 1104
+f5c8ec01 1105
+f25fd896 1106
+e025d249 1107
+db38dd05 1108
+f02ff01c 1109
+0e81fcaf 1110
+1ed3fb26 1111
+1bf1f23f 1112
+0fcdeff2 1113
+00e3fb85 1114
+eec30ebe 1115
+df531b28 1116
+e128150f 1117
+f8effc50 1118
+1411debf 1119
+18f1d0f2 1120
+03b6de4d 1121
+e9d9fc66 1122
+defd11a7 1123
+deb40d3b 1124
+d821f884 1125
+ca17ed44 1126
+c7f0f8ec 1127
+df580cee 1128
+02530e82 1129
+1451f471 1130
+0ae5d197 1131
+f83bc11b 1132
+f27ecb8c 1133
+f908e1a8 1134
+f9c4ef01 1135
+ed67ecc4 1136
+e367e1f9 1137
+edc8d863 1138
+087fd722 1139
+seg
+00000000 -1
+00000000 -1
+00000000 -1
+00000000 -1
+00000000 -1
+00000000 -1
+00000000 -1
+0004fff9 0
+001fffd8 1
+ffc300ca 2
+0018feb8 3
+0077005f 4
+ff1d0245 5
+0083fb5f 6
+01610250 7
+f1d019b9 8
+d75113d1 9
+cf15efb8 10
+ddb8e467 11
+e869fc37 12
+e07a13fe 13
+d240193e 14
+cf930acb 15
+d8f5fc57 16
+debf0076 17
+d7de109a 18
+cd4f1744 19
+cc420987 20
+d4e9f3b4 21
+dcc5ec3e 22
+dcf5fd67 23
+d70a1d47 24
+cec638f6 25
+c83d44a1 26
+ccb6413d 27
+e6d835f4 28
+1245273e 29
+3435153f 30
+2f5b0102 31
+030ff00b 32
+d0eae8e8 33
+be44ecc5 34
+d1e1f588 35
+f2a2faa2 36
+04c9f7f4 37
+0329f0b1 38
+fbfdec05 39
+fbbfeea1 40
+0022f755 41
+fe59017c 42
+f08e09fb 43
+db221094 44
+c7fb14b1 45
+c0521319 46
+c9230970 47
+e037fbf0 48
+fa75f446 49
+0949f763 50
+06fbfdb1 51
+fd56fa46 52
+fc11ebab 53
+078ee11d 54
+1499ea8a 55
+167104ff 56
+0ce81bee 57
+01331e06 58
+f8d60c8c 59
+f247f4d2 60
+edabe01f 61
+f12dd008 62
+fffac8a6 63
+10dfd4fb 64
+14c5f9c1 65
+07b22696 66
+f7313d5c 67
+f4ab2dfc 68
+02cb08d3 69
+12e0f11b 70
+148efbb8 71
+06761c41 72
+f67e32a7 73
+f21a2a08 74
+f7e70a34 75
+fadeed55 76
+f38ee6a3 77
+eaa6f338 78
+eed0013f 79
+01010336 80
+1015faa1 81
+0b21f178 82
+f4d6eceb 83
+dfccea4c 84
+d962e838 85
+ded4ec58 86
+e767fa7b 87
+f045091c 88
+f8be0756 89
+f988f1ca 90
+eb98db7e 91
+d8acdb70 92
+d968f28a 93
+f9dd097e 94
+248c098c 95
+33a0f3ac 96
+1970dd6e 97
+f0f0da39 98
+e105ea98 99
+f304fffe 100
+0bc20c57 101
+0d140ca1 102
+f719071e 103
+e425030d 104
+e9050309 105
+014204d8 106
+19df0366 107
+2687f92e 108
+2707e4b2 109
+1e70cdd7 110
+0f23c482 111
+0089d3e4 112
+fe1af439 113
+081a0cf0 114
+0b240b4d 115
+f392f7f7 116
+cb27f05b 117
+b72906cb 118
+cf8c2cd2 119
+fe9c42ae 120
+15be3a9d 121
+02992612 122
+e4001e36 123
+e4a5263e 124
+0a4f2b24 125
+33c51d53 126
+41b90286 127
+3433ece3 128
+1e26e672 129
+0a5ce98c 130
+f82aeb40 131
+ebd6e8a5 132
+f1c2e8d2 133
+0b84f313 134
+23d4054b 135
+20d11526 136
+01f51a92 137
+e3dc16b4 138
+e2920f61 139
+fba206f1 140
+1100fd34 141
+080ff770 142
+e2bffee2 143
+bb691237 144
+accf1f07 145
+bf3a149b 146
+e66ffd0d 147
+0ae3f80c 148
+178e155c 149
+08323b91 150
+ee163f4c 151
+e25d14b3 152
+ef0ce0d5 153
+064ad40c 154
+125bf6f0 155
+0cd022ce 156
+02092b85 157
+fe4a0aa7 158
+fd95e03f 159
+f338cf43 160
+de9ddeb8 161
+d144facc 162
+dbf30c70 163
+f8330c05 164
+0a4d00b1 165
+fd91f4c4 166
+dd57ee78 167
+cc67f0ab 168
+e011fba1 169
+06400a20 170
+15e21175 171
+fabc09f3 172
+ccdcf8c4 173
+b872ee0f 174
+cfb2f603 175
+f9090b66 176
+0baf1b61 177
+f97318b5 178
+d90e0a19 179
+c9f50305 180
+d3b80dca 181
+e3091f77 182
+e306236d 183
+d4bd1101 184
+cd08f27b 185
+dda0d828 186
+01b7ca61 187
+206cca45 188
+2343d957 189
+0d33f76c 190
+fb121957 191
+073a2b1d 192
+29ba2204 193
+3ad00908 194
+1c6bf57c 195
+df23f10e 196
+b59af4aa 197
+c0a4f814 198
+ee87fcdb 199
--- /dev/null
+++ b/tests/cases/output_stall/stim.txt
@@ -0,0 +1,100 @@
+write 0438 ffffff00
+write 043c 00000000
+write 0478 ffffff01
+write 047c 00000000
+write 04b8 ffffff02
+write 04bc 00000000
+write 04f8 ffffff03
+write 04fc 00000000
+write 0538 ffffff04
+write 053c 00000000
+write 0578 ffffff05
+write 057c 00000000
+write 05b8 ffffff06
+write 05bc 00000000
+write 05f8 ffffff07
+write 05fc 00000000
+write 0638 ffffff08
+write 063c 00000000
+write 0678 ffffff09
+write 067c 00000000
+write 06b8 ffffff0a
+write 06bc 00000000
+write 06f8 ffffff0b
+write 06fc 00000000
+write 0738 ffffff0c
+write 073c 00000000
+write 0778 ffffff0d
+write 077c 00000000
+write 07b8 ffffff0e
+write 07bc 00000000
+write 07f8 ffffff0f
+write 07fc 00000000
+write 0400 0064cccd
+write 0404 00000000
+write 0408 00000000
+write 040c 00000000
+write 0410 00000000
+write 0414 00000000
+write 0418 00000000
+write 041c 00000000
+write 0420 000051ec
+write 0424 00000000
+write 0428 00000000
+write 042c 00000000
+write 0430 00000000
+write 0434 00000000
+write 0438 00b00000
+write 043c 00000001
+write 0440 0064cccd
+write 0444 00000000
+write 0448 00000000
+write 044c 00000000
+write 0450 00000000
+write 0454 00000000
+write 0458 00000000
+write 045c 00000000
+write 0460 ffffae14
+write 0464 00000000
+write 0468 00000000
+write 046c 00000000
+write 0470 00000000
+write 0474 00000000
+write 0478 00b00100
+write 047c 00000001
+strobe 00b00000
+idle 48
+samples 400
+drain
+read 0010 00000001 0000000f
+out_ready 0
+idle 200
+read 0010 00000001 0000000f
+out_ready 1
+write 0010 ffffffff
+samples 100
+stall_pulse
+drain
+read 0010 00000000 0000000f
+read 0410 00000000 ffffffff
+write 0010 ffffffef
+read 0010 00000000 0000000f
+write 0010 00000010
+read 0010 00000000 0000000f
+stall_sweep 40
+drain
+out_ready 0
+samples 300
+apb_reset 4
+read 0010 00000000 0000000f
+out_ready 1
+drain
+out_ready 0
+samples 300
+core_reset 24
+read 0010 00000000 0000000f
+out_ready 1
+strobe 00b00100
+samples 200
+drain
+read 0010 00000001 0000000f
--- a/tests/cases/registers/stim.txt
+++ b/tests/cases/registers/stim.txt
@@ -3,9 +3,9 @@
 write 0000 12345678
 read 0000 54585043 ffffffff
 read 0004 00000000 00000003
-read 0008 00000101 ffffffff
+read 0008 00000102 ffffffff
 write 0008 fffffefe
-read 0008 00000101 ffffffff
+read 0008 00000102 ffffffff
 error 000c
 error 001c
 error 0020
