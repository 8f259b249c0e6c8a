diff -ruN a/tests/cases/bitplane/coefs.hex b/tests/cases/bitplane/coefs.hex
--- a/tests/cases/bitplane/coefs.hex
+++ b/tests/cases/bitplane/coefs.hex
@@ -94,3 +94,99 @@
 0500
 00000000000000000000000000000000
 0501
+0000000000000000000000000000fff6
+0000
+00000000000000000000000000000000
+0000
+00000000000000000000000000000000
+0000
+00000000000000000000000000000000
+0000
+00000000000000000000000000000000
+0000
+00000000000000000000000000000000
+0000
+00000000000000000000000000000000
+0000
+00000000000000000000000000000000
+0001
+0000000000000000000000000000fff7
+0100
+00000000000000000000000000000000
+0100
+00000000000000000000000000000000
+0100
+00000000000000000000000000000000
+0100
+00000000000000000000000000000000
+0100
+00000000000000000000000000000000
+0100
+00000000000000000000000000000000
+0100
+00000000000000000000000000000000
+0101
+0000000000000000000000000000fff6
+0200
+00000000000000000000000000000000
+0200
+00000000000000000000000000000000
+0200
+00000000000000000000000000000000
+0200
+00000000000000000000000000000000
+0200
+00000000000000000000000000000000
+0200
+00000000000000000000000000000000
+0200
+00000000000000000000000000000000
+0201
+0000000000000000000000000000fffc
+0300
+00000000000000000000000000000000
+0300
+00000000000000000000000000000000
+0300
+00000000000000000000000000000000
+0300
+00000000000000000000000000000000
+0300
+00000000000000000000000000000000
+0300
+00000000000000000000000000000000
+0300
+00000000000000000000000000000000
+0301
+0000000000000000000000000000000a
+0400
+00000000000000000000000000000000
+0400
+00000000000000000000000000000000
+0400
+00000000000000000000000000000000
+0400
+00000000000000000000000000000000
+0400
+00000000000000000000000000000000
+0400
+00000000000000000000000000000000
+0400
+00000000000000000000000000000000
+0401
+0000000000000000000000000000fffe
+0500
+00000000000000000000000000000000
+0500
+00000000000000000000000000000000
+0500
+00000000000000000000000000000000
+0500
+00000000000000000000000000000000
+0500
+00000000000000000000000000000000
+0500
+00000000000000000000000000000000
+0500
+00000000000000000000000000000000
+0501
diff -ruN a/tests/cases/bitplane/commands.hex b/tests/cases/bitplane/commands.hex
--- a/tests/cases/bitplane/commands.hex
+++ b/tests/cases/bitplane/commands.hex
@@ -5,6 +5,7 @@
 7000000000000003
 5000000000000000
 7000000000000002
+8000000000000002
 1000000000000000
 8000000000000002
 8000000000010002
@@ -34,6 +35,7 @@
 7000000000000003
 5000000000000000
 7000000000000000
+8000000000010000
 1000000000000000
 1000000000000000
 8000000000000000
@@ -71,6 +73,7 @@
 7000000000000003
 5000000000000000
 7000000000000001
+8000000000020001
 1000000000000000
 1000000000000000
 1000000000000000
@@ -112,6 +115,7 @@
 7000000000000003
 5000000000000000
 7000000000000001
+8000000000050001
 1000000000000000
 1000000000000000
 1000000000000000
@@ -171,6 +175,7 @@
 7000000000000003
 5000000000000000
 7000000000000001
+80000000000b0001
 1000000000000000
 1000000000000000
 1000000000000000
@@ -233,6 +238,7 @@
 7000000000000003
 5000000000000000
 7000000000000000
+80000000001d0000
 1000000000000000
 1000000000000000
 1000000000000000
@@ -305,6 +311,7 @@
 7000000000000003
 5000000000000000
 7000000000000001
+8000000000220001
 1000000000000000
 1000000000000000
 1000000000000000
@@ -385,6 +392,7 @@
 7000000000000003
 5000000000000000
 7000000000000001
+8000000000620001
 1000000000000000
 1000000000000000
 1000000000000000
@@ -460,6 +468,7 @@
 7000000000000003
 5000000000000000
 7000000000000002
+8000000000bf0002
 1000000000000000
 1000000000000000
 1000000000000000
@@ -539,6 +548,7 @@
 7000000000000003
 5000000000000000
 7000000000000001
+8000000001ec0001
 1000000000000000
 1000000000000000
 1000000000000000
@@ -620,6 +630,7 @@
 7000000000000003
 5000000000000000
 7000000000000002
+8000000005450002
 1000000000000000
 1000000000000000
 1000000000000000
@@ -752,6 +763,10 @@
 8000000000000003
 7000000000000003
 5000000000000000
+9000000000000003
+8000000000000000
+8000000000000001
+8000000000000002
 7000000000000001
 8000000000230001
 8000000000110001
@@ -764,6 +779,10 @@
 7000000000000001
 8000000000110001
 8000000000240001
+7000000000000003
+8000000000110000
+8000000000110001
+8000000000110002
 6001000006000000
 6013000007060000
 6025000006803000
@@ -773,4 +792,42 @@
 9000000000000001
 9000000000000002
 9000000000000003
+5000000000000000
+8000000000000000
+7000000000000000
+8000000000000000
+8000000007f70000
+8000000007f80000
+5000000000000000
+9000000000000003
+800000000fa00000
+8000000000640000
+8000000007f70000
+8000000007f80000
+800000001fe00000
+7000000000000000
+800000000fa00000
+8000000000640000
+8000000007f70000
+8000000007f80000
+800000001fe00000
+7000000000000002
+8000000000000002
+9000000000000000
+8000000000000002
+800000000fa00000
+5000000000000000
+7000000000000002
+8000000000000002
+8000000000230002
+8000000000240002
+600100000a000000
+601300000b0a0000
+602500000a805000
+603700000bca5280
+604900000a000000
+605b00000a000000
+9000000000000001
+9000000000000002
+9000000000000003
 9000000000000000
diff -ruN a/tests/cases/bitplane/counts.hex b/tests/cases/bitplane/counts.hex
--- a/tests/cases/bitplane/counts.hex
+++ b/tests/cases/bitplane/counts.hex
@@ -1,5 +1,5 @@
-00000122
-00000308
-00000030
-0000000e
-00000001
+00000178
+00000341
+00000060
+00000011
+00000002
diff -ruN a/tests/cases/bitplane/notes.txt b/tests/cases/bitplane/notes.txt
--- a/tests/cases/bitplane/notes.txt
+++ b/tests/cases/bitplane/notes.txt
@@ -1,2 +1,2 @@
 generated by tests/gen_cases.py
-bitplane: 290 beats, 776 commands, 48 rows, 14 parameter sets, 1 segments, about 17289 cycles
+bitplane: 376 beats, 833 commands, 96 rows, 17 parameter sets, 2 segments, about 23075 cycles
diff -ruN a/tests/cases/bitplane/params.hex b/tests/cases/bitplane/params.hex
--- a/tests/cases/bitplane/params.hex
+++ b/tests/cases/bitplane/params.hex
@@ -26,3 +26,9 @@
 00000020
 00040009
 00000000
+0022003c
+00000321
+00440078
+00001032
+00040009
+00000213
diff -ruN a/tests/cases/bitplane/results.hex b/tests/cases/bitplane/results.hex
--- a/tests/cases/bitplane/results.hex
+++ b/tests/cases/bitplane/results.hex
@@ -1,9 +1,9 @@
-00000000
-fffffffc
-00000000
-fffffffc
-00000000
-fffffffc
+80000000
+ffffffff
+80000000
+ffffffff
+80000000
+ffffffff
 80000000
 ffffffff
 80000000
@@ -12,6 +12,8 @@
 ffffffff
 00000002
 ffffffff
+00000002
+ffffffff
 00000000
 ffffffff
 00000002
@@ -70,6 +72,8 @@
 ffffffff
 00000003
 ffffffff
+00000002
+ffffffff
 00000001
 ffffffff
 00000000
@@ -144,6 +148,8 @@
 ffffffff
 00000002
 ffffffff
+00000002
+ffffffff
 00000001
 ffffffff
 00000001
@@ -226,6 +232,8 @@
 ffffffff
 00000003
 ffffffff
+00000002
+ffffffff
 00000000
 ffffffff
 00000000
@@ -344,6 +352,8 @@
 ffffffff
 00000002
 ffffffff
+00000002
+ffffffff
 00000001
 ffffffff
 00000000
@@ -468,6 +478,8 @@
 ffffffff
 00000003
 ffffffff
+00000002
+ffffffff
 00000001
 ffffffff
 00000001
@@ -612,6 +624,8 @@
 ffffffff
 00000002
 ffffffff
+00000002
+ffffffff
 00000001
 ffffffff
 00000000
@@ -772,6 +786,8 @@
 ffffffff
 00000003
 ffffffff
+00000002
+ffffffff
 00000001
 ffffffff
 00000001
@@ -922,6 +938,8 @@
 ffffffff
 00000002
 ffffffff
+00000002
+ffffffff
 00000001
 ffffffff
 00000000
@@ -1080,6 +1098,8 @@
 ffffffff
 00000003
 ffffffff
+00000002
+ffffffff
 00000001
 ffffffff
 00000001
@@ -1242,6 +1262,8 @@
 ffffffff
 00000002
 ffffffff
+00000002
+ffffffff
 00000001
 ffffffff
 00000000
@@ -1506,6 +1528,14 @@
 ffffffff
 00000000
 ffffffff
+00008f1a
+ffffffff
+80000000
+ffffffff
+80000000
+ffffffff
+80000000
+ffffffff
 00000010
 ffffffff
 00000001
@@ -1530,6 +1560,14 @@
 ffffffff
 80000000
 ffffffff
+80000000
+ffffffff
+80000000
+ffffffff
+00000002
+ffffffff
+80000000
+ffffffff
 00000000
 ffffffff
 00010000
@@ -1549,4 +1587,80 @@
 00008fa5
 ffffffff
 00000000
+ffffffff
+80000000
+ffffffff
+00000030
+ffffffff
+00000000
+ffffffff
+00000001
+ffffffff
+80000000
+ffffffff
+00000000
+ffffffff
+00009ac5
+ffffffff
+80000000
+ffffffff
+80000000
+ffffffff
+80000000
+ffffffff
+80000000
+ffffffff
+80000000
+ffffffff
+00000051
+ffffffff
+00000001
+ffffffff
+00000001
+ffffffff
+00000001
+ffffffff
+00000001
+ffffffff
+80000000
+ffffffff
+00000020
+ffffffff
+00000000
+ffffffff
+00000000
+00000000
+80000000
+ffffffff
+80000000
+ffffffff
+00000000
+ffffffff
+00000041
+ffffffff
+00000000
+ffffffff
+00000001
+ffffffff
+80000000
+ffffffff
+00000000
+ffffffff
+00010000
+ffffffff
+00020000
+ffffffff
+00030000
+ffffffff
+00040000
+ffffffff
+00050000
+ffffffff
+00000006
+ffffffff
+00000000
+ffffffff
+00000056
+ffffffff
+00000000
 00000000
diff -ruN a/tests/cases/bitplane/segments.hex b/tests/cases/bitplane/segments.hex
--- a/tests/cases/bitplane/segments.hex
+++ b/tests/cases/bitplane/segments.hex
@@ -3,3 +3,8 @@
 00000000
 00000000
 00000000
+00000175
+00000330
+00000330
+00000030
+00000010
diff -ruN a/tests/cases/bitplane/stream.hex b/tests/cases/bitplane/stream.hex
--- a/tests/cases/bitplane/stream.hex
+++ b/tests/cases/bitplane/stream.hex
@@ -285,6 +285,92 @@
 3a58674d95bd10a9054f0178179aa843
 5b8065d4446a56d3dfc9ce6b84dccc5d
 9f000017ffffffffa000014f72df5e76
-48464ba294dfe8091f1ba082434099da
-af9a922e709e1aea69dc8863cd9872dc
-fcda956b95e624e590ecae552d5576d5
+48464ba293cfaefffcfe5faff377feff
+fffeb8fe9f8e3f6d3e3dfff22c5f6efe
+ef4faffe5bfd76e36fd57a57a57db1ef
+ffcfdbfadbb7a65febf8d1bd3b3b3bbd
+bfafeacb6ddbfbf5fbddf6fe56e1febb
+6ffd7bdbfe2aeeffbff4f3fdff5fe3ac
+38fcf9feffdff3fffebff3b35dfbfff3
+bfffdf1febff3f6bfb34e3f7c6cf7f5c
+ecd4bb8fbfe7dfff53fe3b6df6ffe7f6
+f6e7fef773fe1ff7fcfe271eefff7cff
+afcf87dfd7fd7ff7b3b1fff7cfb7febf
+dfcf67deef5fe35ffcecdbff19bdbf97
+87ff7fb7ffb4fe3facffebf3effe947b
+7e34efffcecf3ffcebfeff3f56ffd47c
+e7fb71dd66ffcfb7fed95fcffafa7dbe
+7fc5f5f8f5fffb7f4f6d7fc7bdc9bfde
+fff9f5d7fbbf6c3fe7fdfed9ff6f8f1d
+a7cbff77787fbf2fdbf5afe57f3ffdff
+6fede7ffff5bedfeb7f6fe3dffff7fe7
+ed9ffaffe7ffffc476e7feb9affe7df9
+fe5c7ff7f87f2ffcff3f9ffe7eb3fe9f
+7fdbf7fbd9fd3ff587ff78e7f7f0efdf
+4ff1feff1fc76797c5015e7dbecb5bfe
+801913416d80c7930a00001dc5bf3187
+4aa4f186b49ada035970b202895869dd
+a578ac8025d3375eb4c2060f15734dfb
+43175f5cf35fe797e2e969ec12e0136e
+9a739710d7b975a2fb0edec9911a7fd8
+c484246198af9a69c800000083c049b3
+9060bcdda30f0025a41db112d02a4b44
+712c1142caa5544a0832ca280b22b555
+16d11204309ca584b2d48b02600150b0
+0810b29422ddc640bc122c054a1c5100
+28285855b32a540025cabc8914a58d14
+5e42a24ec5528d67c0b890901aa14e55
+52e2c2900ec90b0102ac8250aa012acb
+22adb1242812c41e00a8e02d30a40329
+54a1c03020581c96ad0528b6b01b0b27
+0a200581518a58577241968168188b12
+516594a596d0a4b40b6c3c0224419012
+0e220ae0916f400142c552912510ca21
+485353bac5a3682a8a95162162cae522
+065a26920b2024965247139188020452
+e10242d200847c42c9063200c2aa7554
+255222c2c22583905481140896892c51
+685b828823b7b815020ce2176a58c414
+510b342a12491622c2cbd80544b0e281
+2d2810586e01028a14492c52054305c2
+2cb68b00b45a8b002ada440e0418ab0a
+4aa0013502d22d40465910ca5c09254b
+50eac012d0059100163504b51528683b
+1013b4415048832a00b3c02608cd65ba
+0abc5949d107680485b28292d990946a
+14296ca2daa14b0175f03b21135caa35
+94502cec12ae0b140528b17500d40005
+a014042c10a44515a8a42d84d1610539
+1120a5a0c9b6aa683205d19584954190
+68b077425b648a0b04011450ad02d8bc
+212e216852425019545c824094eccab5
+2c08a274040a0453534505005519d055
+5a0809174045816203820b1591c55111
+0b5085b14c0585051658b05b42550b52
+aa2c041c520e8596a956490828a412c5
+050764b7402d249560284b24a8022608
+1af0255b0540007dbd210002a50a8504
+24a84961602de15480a0a02225620509
+a8ab22eaf41d4414a0202014b051a259
+c14a448b2609030b2181442963aa4a03
+b18b125e41881405b42cee40256b0050
+90002d850d98212a024026005a816000
+2aca580944016d941905a32488016ea1
+0425a402550b22aaac912a0558100808
+083b21aa40a91338a295404b0c27400a
+b1238ab0517c01141a50027162840401
+3d281194995758b0205a512c08c8e891
+6339d1f0581624d4050280a2e0b26842
+44802c612115548142a02010586159db
+0829112204a1088580b08500b122a45b
+2015115161560123322a409579094854
+a2a240a0109546b0001592621d136c90
+9562f554595162608e06b00622cb3032
+0105b78813ab6c25d7a24a40a5380594
+344094c2c22c1c0845b446b4089cb427
+1520a1a0d3a534b8aa8174fd0664de27
+a22c09dff86745cae0c725b52d30690d
+4e854c4598afdf65fefda95639df2f4a
+8ffbc3fc7dbc3c75212d14a9ce840b41
+8aa8b0adbd5a15c1e598781f29fdaf7a
+23da6c438c3437a2d5712bfa5475066a
diff -ruN a/tests/cases/resets/commands.hex b/tests/cases/resets/commands.hex
--- a/tests/cases/resets/commands.hex
+++ b/tests/cases/resets/commands.hex
@@ -106,6 +106,7 @@
 9000000000000002
 9000000000000003
 9000000000000000
+8000000000000000
 5000000000000000
 100000000000001f
 1000000000000001
@@ -242,6 +243,7 @@
 9000000000000002
 9000000000000003
 9000000000000000
+8000000000000000
 5000000000000000
 100000000000001f
 1000000000000001
@@ -378,6 +380,7 @@
 9000000000000002
 9000000000000003
 9000000000000000
+8000000000000000
 5000000000000000
 100000000000001f
 1000000000000001
@@ -538,6 +541,7 @@
 9000000000000002
 9000000000000003
 9000000000000000
+8000000000000002
 5000000000000000
 100000000000001f
 1000000000000001
@@ -674,6 +678,7 @@
 9000000000000002
 9000000000000003
 9000000000000000
+8000000000000001
 5000000000000000
 100000000000001f
 1000000000000001
@@ -810,6 +815,7 @@
 9000000000000002
 9000000000000003
 9000000000000000
+8000000000000000
 5000000000000000
 100000000000001f
 1000000000000001
@@ -970,6 +976,7 @@
 9000000000000002
 9000000000000003
 9000000000000000
+8000000000000002
 5000000000000000
 100000000000001f
 1000000000000001
@@ -1106,6 +1113,7 @@
 9000000000000002
 9000000000000003
 9000000000000000
+8000000000000002
 5000000000000000
 100000000000001f
 1000000000000001
@@ -1242,6 +1250,7 @@
 9000000000000002
 9000000000000003
 9000000000000000
+8000000000000001
 5000000000000000
 100000000000001f
 1000000000000001
@@ -1402,6 +1411,7 @@
 9000000000000002
 9000000000000003
 9000000000000000
+8000000000000000
 5000000000000000
 100000000000001f
 1000000000000001
@@ -1538,6 +1548,7 @@
 9000000000000002
 9000000000000003
 9000000000000000
+8000000000000002
 5000000000000000
 100000000000001f
 1000000000000001
@@ -1674,6 +1685,7 @@
 9000000000000002
 9000000000000003
 9000000000000000
+8000000000000001
 5000000000000000
 100000000000001f
 1000000000000001
diff -ruN a/tests/cases/resets/counts.hex b/tests/cases/resets/counts.hex
--- a/tests/cases/resets/counts.hex
+++ b/tests/cases/resets/counts.hex
@@ -1,5 +1,5 @@
 00000167
-000006c0
+000006cc
 00001800
 00000040
 00000030
diff -ruN a/tests/cases/resets/notes.txt b/tests/cases/resets/notes.txt
--- a/tests/cases/resets/notes.txt
+++ b/tests/cases/resets/notes.txt
@@ -1,2 +1,2 @@
 generated by tests/gen_cases.py
-resets: 359 beats, 1728 commands, 6144 rows, 64 parameter sets, 48 segments, about 14670 cycles
+resets: 359 beats, 1740 commands, 6144 rows, 64 parameter sets, 48 segments, about 14706 cycles
diff -ruN a/tests/cases/resets/results.hex b/tests/cases/resets/results.hex
--- a/tests/cases/resets/results.hex
+++ b/tests/cases/resets/results.hex
@@ -214,6 +214,8 @@
 ffffffff
 00000000
 00000000
+80000000
+ffffffff
 00000000
 ffffffff
 0000010d
@@ -486,6 +488,8 @@
 ffffffff
 00000000
 00000000
+80000000
+ffffffff
 00000000
 ffffffff
 0000010d
@@ -758,6 +762,8 @@
 ffffffff
 00000000
 00000000
+80000000
+ffffffff
 00000000
 ffffffff
 0000010d
@@ -1078,6 +1084,8 @@
 ffffffff
 00000000
 00000000
+80000000
+ffffffff
 00000000
 ffffffff
 0000010d
@@ -1350,6 +1358,8 @@
 ffffffff
 00000000
 00000000
+80000000
+ffffffff
 00000000
 ffffffff
 0000010d
@@ -1622,6 +1632,8 @@
 ffffffff
 00000000
 00000000
+80000000
+ffffffff
 00000000
 ffffffff
 0000010d
@@ -1942,6 +1954,8 @@
 ffffffff
 00000000
 00000000
+80000000
+ffffffff
 00000000
 ffffffff
 0000010d
@@ -2214,6 +2228,8 @@
 ffffffff
 00000000
 00000000
+80000000
+ffffffff
 00000000
 ffffffff
 0000010d
@@ -2486,6 +2502,8 @@
 ffffffff
 00000000
 00000000
+80000000
+ffffffff
 00000000
 ffffffff
 0000010d
@@ -2806,6 +2824,8 @@
 ffffffff
 00000000
 00000000
+80000000
+ffffffff
 00000000
 ffffffff
 0000010d
@@ -3078,6 +3098,8 @@
 ffffffff
 00000000
 00000000
+80000000
+ffffffff
 00000000
 ffffffff
 0000010d
@@ -3350,6 +3372,8 @@
 ffffffff
 00000000
 00000000
+80000000
+ffffffff
 00000000
 ffffffff
 0000010d
diff -ruN a/tests/cases/resets/segments.hex b/tests/cases/resets/segments.hex
--- a/tests/cases/resets/segments.hex
+++ b/tests/cases/resets/segments.hex
@@ -19,222 +19,222 @@
 00000180
 00000004
 0000001a
-00000088
-00000088
+00000089
+00000089
 000001e0
 00000005
 00000020
-000000a4
-000000a4
+000000a5
+000000a5
 00000240
 00000006
 0000002b
-000000d8
-000000d8
+000000d9
+000000d9
 00000300
 00000008
 00000031
-000000f4
-000000f4
+000000f5
+000000f5
 00000360
 00000009
 00000037
-00000110
-00000110
+00000112
+00000112
 000003c0
 0000000a
 00000041
-00000144
-00000144
+00000146
+00000146
 00000480
 0000000c
 00000047
-00000160
-00000160
+00000162
+00000162
 000004e0
 0000000d
 0000004f
-0000017c
-0000017c
+0000017e
+0000017e
 00000540
 0000000e
 00000058
-000001b0
-000001b0
+000001b3
+000001b3
 00000600
 00000010
 0000005e
-000001cc
-000001cc
+000001cf
+000001cf
 00000660
 00000011
 00000065
-000001e8
-000001e8
+000001eb
+000001eb
 000006c0
 00000012
 0000006f
-0000021c
-0000021c
+0000021f
+0000021f
 00000780
 00000014
 00000076
-00000238
-00000238
+0000023c
+0000023c
 000007e0
 00000015
 0000007c
-00000254
-00000254
+00000258
+00000258
 00000840
 00000016
 00000087
-00000288
-00000288
+0000028c
+0000028c
 00000900
 00000018
 0000008e
-000002a4
-000002a4
+000002a8
+000002a8
 00000960
 00000019
 00000093
-000002c0
-000002c0
+000002c5
+000002c5
 000009c0
 0000001a
 0000009d
-000002f4
-000002f4
+000002f9
+000002f9
 00000a80
 0000001c
 000000a2
-00000310
-00000310
+00000315
+00000315
 00000ae0
 0000001d
 000000a9
-0000032c
-0000032c
+00000331
+00000331
 00000b40
 0000001e
 000000b0
-00000360
-00000360
+00000366
+00000366
 00000c00
 00000020
 000000b6
-0000037c
-0000037c
+00000382
+00000382
 00000c60
 00000021
 000000be
-00000398
-00000398
+0000039e
+0000039e
 00000cc0
 00000022
 000000c8
-000003cc
-000003cc
+000003d2
+000003d2
 00000d80
 00000024
 000000ce
-000003e8
-000003e8
+000003ef
+000003ef
 00000de0
 00000025
 000000d3
-00000404
-00000404
+0000040b
+0000040b
 00000e40
 00000026
 000000dd
-00000438
-00000438
+0000043f
+0000043f
 00000f00
 00000028
 000000e3
-00000454
-00000454
+0000045b
+0000045b
 00000f60
 00000029
 000000e9
-00000470
-00000470
+00000478
+00000478
 00000fc0
 0000002a
 000000f4
-000004a4
-000004a4
+000004ac
+000004ac
 00001080
 0000002c
 000000fa
-000004c0
-000004c0
+000004c8
+000004c8
 000010e0
 0000002d
 000000ff
-000004dc
-000004dc
+000004e4
+000004e4
 00001140
 0000002e
 00000109
-00000510
-00000510
+00000519
+00000519
 00001200
 00000030
 00000110
-0000052c
-0000052c
+00000535
+00000535
 00001260
 00000031
 00000116
-00000548
-00000548
+00000551
+00000551
 000012c0
 00000032
 0000011f
-0000057c
-0000057c
+00000585
+00000585
 00001380
 00000034
 00000126
-00000598
-00000598
+000005a2
+000005a2
 000013e0
 00000035
 0000012d
-000005b4
-000005b4
+000005be
+000005be
 00001440
 00000036
 00000138
-000005e8
-000005e8
+000005f2
+000005f2
 00001500
 00000038
 0000013e
-00000604
-00000604
+0000060e
+0000060e
 00001560
 00000039
 00000145
-00000620
-00000620
+0000062b
+0000062b
 000015c0
 0000003a
 00000150
-00000654
-00000654
+0000065f
+0000065f
 00001680
 0000003c
 00000156
-00000670
-00000670
+0000067b
+0000067b
 000016e0
 0000003d
 0000015d
-0000068c
-0000068c
+00000697
+00000697
 00001740
 0000003e
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -590,6 +590,7 @@
                 flags = random_flags(rng, count, density)
             encoder.bitplane(plane, flags, mode, invert)
             if mode == 0:
+                encoder.flag(plane, count - 1)
                 for _ in range(min(count, 4)):
                     encoder.get(1)
             reads = sorted(set([0, count - 1] + [rng.randrange(count) for _ in range(min(count, 6))]))
@@ -602,8 +603,13 @@
         encoder.flag(3, 0)
         encoder.bitplane(3, [], 0, 0)
 
-    # a FLAG after a new BITPLANE of the same plane
+    # Planes of the previous picture, then a FLAG after a new BITPLANE of the
+    # same plane. A STATUS right behind a PICTURE leaves the bitplane unit idle
+    # while the PICTURE clears its planes.
     encoder.picture(ParameterSet(9, 4, 0, 0, 0, 0))
+    encoder.status(3)
+    for plane in (0, 1, 2):
+        encoder.flag(plane, 0)
     for flags in ([1] * 36, [0] * 36, random_flags(rng, 36, 0.5)):
         encoder.bitplane(1, flags, 1, 0)
         encoder.flag(1, 35)
@@ -611,10 +617,42 @@
     encoder.bitplane(1, [], 0, 1)
     encoder.flag(1, 17)
     encoder.flag(1, 36)
+    encoder.bitplane(3, [], 0, 0)
+    for plane in (0, 1, 2):
+        encoder.flag(plane, 17)
     encoder.macroblock(0, 0, 3, [BlockSpec(block, dc=small_dc(rng)) for block in range(6)])
     for counter in (1, 2, 3):
         encoder.status(counter)
 
+    # a plane decoded at a smaller size leaves the words past its end as they were
+    encoder.picture(ParameterSet(60, 34, 1, 2, 3, 0))
+    encoder.flag(0, 0)
+    encoder.bitplane(0, random_flags(rng, 60 * 34, 0.5), 3, 0)
+    for index in (0, 2039, 2040):
+        encoder.flag(0, index)
+    encoder.picture(ParameterSet(120, 68, 2, 3, 0, 1))
+    encoder.status(3)
+    for index in (4000, 100, 2039, 2040, 8160):
+        encoder.flag(0, index)
+    encoder.bitplane(0, sparse_lines(rng, 120, 68, True, 1), 5, 1)
+    for index in (4000, 100, 2039, 2040, 8160):
+        encoder.flag(0, index)
+
+    # The testbench resets the core alone while this plane decodes, and the
+    # next segment reads the planes in the first command after the reset.
+    encoder.bitplane(2, random_flags(rng, 120 * 68, 0.2), 2, 0)
+    encoder.flag(2, 0)
+    encoder = builder.segment()
+    encoder.flag(2, 0)
+    encoder.flag(0, 4000)
+    encoder.picture(ParameterSet(9, 4, 3, 1, 2, 0))
+    encoder.bitplane(2, random_flags(rng, 36, 0.5), 4, 1)
+    for index in (0, 35, 36):
+        encoder.flag(2, index)
+    encoder.macroblock(0, 0, 5, [BlockSpec(block, dc=small_dc(rng)) for block in range(6)])
+    for counter in (1, 2, 3):
+        encoder.status(counter)
+
 
 # SHORT BLOCKS
 @case("shortblk")
@@ -918,6 +956,7 @@
         encoder.macroblock(number, 0, quant, specs)
     encoder.get(6)
     encoder.macroblock(macroblocks, 0, 7, inter_mb(rng, 5.0, 0.8))
+    return plane
 
 
 @case("apb")
@@ -936,13 +975,17 @@
 @case("resets")
 def resets(builder):
     rng = builder.rng
+    plane = 0
     for number in range(48):
         encoder = builder.segment()
+        # the testbench resets the core alone, mid-traffic, ahead of segments 3, 7, 11 and so on
+        if number % 4 == 3:
+            encoder.flag(plane, 0)
         pictures = 2 if number % 3 == 2 else 1
         for _ in range(pictures):
             parameter_set = ParameterSet(rng.randint(1, 20), rng.randint(1, 12), rng.randint(0, 3),
                                          rng.randint(0, 3), rng.randint(0, 3), rng.randint(0, 1))
-            set_dependent_picture(encoder, rng, parameter_set, (rng.randint(0, 7), rng.randint(0, 3)), 1)
+            plane = set_dependent_picture(encoder, rng, parameter_set, (rng.randint(0, 7), rng.randint(0, 3)), 1)
         for counter in (1, 2, 3):
             encoder.status(counter)
 
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -1,6 +1,7 @@
 import filecmp
 import os
 import random
+import re
 import subprocess
 import sys
 
@@ -17,7 +18,7 @@
 from model.commands import BlockCommand, ParameterSet  # noqa: E402
 from model.encoder import AcSymbol, BlockSpec, Encoder, bitplane_bits  # noqa: E402
 from model.prediction import dc_step, inverse, scale_ac, scale_dc, choose_direction, LEFT, TOP  # noqa: E402
-from model.puffin_model import AvailabilityError, PuffinModel, FLAG_UNKNOWN_MASK  # noqa: E402
+from model.puffin_model import AvailabilityError, PuffinModel  # noqa: E402
 from model.tables import ESCAPE, tables  # noqa: E402
 
 T = tables()
@@ -423,10 +424,55 @@
     bits = "1" + "0000" + "0" + "10" + "0" * 6
     output = run(bits, [op.PICTURE << 60] + words, [ParameterSet(4, 3)])
     values = [value for value, _ in output.results][1:]
-    assert values == [0, 0x03, 2, 0x80000000, 0x10, 0, 0x80000000, 0x80000000, 0x80000000, 0]
-    assert output.results[1][1] == FLAG_UNKNOWN_MASK
-    assert output.results[10][1] == FLAG_UNKNOWN_MASK
-    assert output.results[4][1] == 0xFFFFFFFF
+    assert values == [0x80000000, 0x03, 2, 0x80000000, 0x10, 0, 0x80000000, 0x80000000, 0x80000000, 0x80000000]
+    assert {mask for _, mask in output.results} == {0xFFFFFFFF}
+
+
+def test_flags_belong_to_their_picture():
+    # the example of the interface: words 0 to 254 hold the small plane, and nothing is read from them later
+    rng = random.Random(5)
+    small = [rng.randint(0, 1) for _ in range(60 * 34)]
+    large = [rng.randint(0, 1) for _ in range(120 * 68)]
+    encoder = Encoder(T, rng)
+    encoder.picture(ParameterSet(60, 34))
+    encoder.flag(0, 100)
+    encoder.bitplane(0, small, 3, 0)
+    encoder.flag(0, 100)
+    encoder.picture(ParameterSet(120, 68))
+    for index in (4000, 100):
+        encoder.flag(0, index)
+    encoder.bitplane(0, large, 1, 1)
+    for index in (4000, 100):
+        encoder.flag(0, index)
+    values = [value for value, _ in finish(encoder).output.results]
+    assert [values[1], values[3]] == [0x80000000, small[100]]
+    assert values[5:7] == [0x80000000, 0x80000000]
+    assert values[8:10] == [large[4000], large[100]]
+
+
+def test_bitplane_error_keeps_the_planes_of_the_picture():
+    words = [op.PICTURE << 60, op.bitplane_word(2), op.bitplane_word(3), op.flag_word(2, 5), op.flag_word(0, 5),
+             op.flag_word(3, 5)]
+    output = run("1" + "0000", words, [ParameterSet(4, 3)])
+    assert [value for value, _ in output.results] == [0, 0x03, 0x80000000, 2, 0x80000000, 0x80000000]
+
+
+def test_core_reset_clears_the_planes():
+    model = PuffinModel(T)
+    first = model.run_segment("0" + "0000" + "0" * 256, [op.bitplane_word(1), op.flag_word(1, 7)], [])
+    second = model.run_segment("0" * 256, [op.flag_word(1, 7)], [])
+    assert first.results[1] == (2, 0xFFFFFFFF)
+    assert second.results == [(0x80000000, 0xFFFFFFFF)]
+
+
+def test_id_matches_the_rtl_and_the_benches():
+    sources = {"rtl/puffin_apb.v": r"ID_VALUE\s*=\s*32'h([0-9a-fA-F_]+)",
+               "tb/puffin_vld_tb.sv": r"ID_VALUE = 32'h([0-9a-fA-F_]+)",
+               "tb/puffin_vld_xcheck_tb.sv": r"ID_VALUE = 32'h([0-9a-fA-F_]+)"}
+    for path, pattern in sources.items():
+        with open(os.path.join(ROOT, path)) as source:
+            found = re.findall(pattern, source.read())
+        assert [int(value.replace("_", ""), 16) for value in found] == [op.ID_VALUE], path
 
 
 # ROUND TRIPS
@@ -620,7 +666,7 @@
 
 
 def test_bitplane_case_covers_modes_and_shapes():
-    (output, words, sets), = replay("bitplane")
+    (output, words, sets), _ = replay("bitplane")
     seen = set()
     sizes = iter([ParameterSet()] + sets)
     size = next(sizes)
@@ -649,6 +695,72 @@
     assert {("flag", plane, value) for plane in range(3) for value in (0, 1)} <= seen
 
 
+def flag_reads(name):
+    """FLAGs of planes 0 to 2 inside the active size, with the state of the plane and the last other command."""
+    reads = []
+    for number, (output, words, sets) in enumerate(replay(name)):
+        sizes = iter(sets)
+        width, height = 120, 68
+        picture = 0
+        decoded = {}
+        previous = (None, None)
+        behind = False
+        for word, (value, _) in zip(words, output.results):
+            code = op.opcode(word)
+            plane = word & 3
+            if code == op.PICTURE:
+                size = next(sizes)
+                width, height = size.width, size.height
+                picture += 1
+            elif code == op.BITPLANE and plane < 3:
+                decoded[plane] = picture
+            elif code == op.FLAG and plane < 3 and (word >> 16) & 0x1FFF < width * height:
+                if plane not in decoded:
+                    state = "not decoded"
+                elif decoded[plane] < picture:
+                    state = "earlier picture"
+                else:
+                    state = "this picture"
+                reads.append((number, plane, (word >> 16) & 0x1FFF, (width, height), state, value, previous, behind))
+            behind = False
+            if code != op.FLAG:
+                previous = (word, value)
+                behind = True
+    return reads
+
+
+def test_bitplane_case_reads_planes_of_earlier_pictures_and_resets():
+    reads = flag_reads("bitplane")
+    for _, _, _, _, state, value, _, _ in reads:
+        assert (value == 0x80000000) == (state != "this picture")
+    first = reads[:3]
+    assert {(number, plane, state) for number, plane, _, _, state, _, _, _ in first} == \
+        {(0, plane, "not decoded") for plane in range(3)}
+    earlier = {plane for _, plane, _, _, state, _, _, _ in reads if state == "earlier picture"}
+    assert earlier == {0, 1, 2}
+    # a plane of 60 x 34 read inside and past its old end after a PICTURE of 120 x 68
+    after_growth = {index for _, plane, index, size, state, _, _, _ in reads
+                    if plane == 0 and size == (120, 68) and state == "earlier picture"}
+    assert {index < 2040 for index in after_growth} == {True, False}
+    # every mode, raw included, with a FLAG of the same plane right behind, and FLAGs after a BITPLANE error
+    modes = {(previous[1] >> 4) & 7 for _, plane, _, _, _, _, previous, behind in reads
+             if behind and op.opcode(previous[0]) == op.BITPLANE and previous[0] & 3 == plane}
+    assert modes == set(range(7))
+    after_error = {(plane, state) for _, plane, _, _, state, _, previous, _ in reads
+                   if previous[0] == op.bitplane_word(3)}
+    assert {state for _, state in after_error} == {"this picture", "earlier picture"}
+    assert {plane for plane, _ in after_error} == {0, 1, 2}
+    # a PICTURE that clears the planes while the bitplane unit is idle, then a FLAG
+    (first_output, first_words, _), (_, words, _) = replay("bitplane")
+    assert any(op.opcode(first_words[n]) == op.PICTURE and op.opcode(first_words[n + 1]) == op.STATUS
+               and op.opcode(first_words[n + 2]) == op.FLAG and first_output.results[n + 2][0] == 0x80000000
+               for n in range(len(first_words) - 2))
+    # the second segment opens with FLAGs of the plane cut by the core reset and of one decoded before it
+    cut = [word for word in first_words if op.opcode(word) == op.BITPLANE][-1] & 3
+    assert op.opcode(words[0]) == op.FLAG and words[0] & 3 == cut
+    assert [state for number, _, _, _, state, _, _, _ in reads if number == 1][:2] == ["not decoded"] * 2
+
+
 def test_edges_case_saturates_and_errors():
     blocks = blocks_of("edges")
     values = {value for block in blocks for value in block.coefficients}
@@ -716,5 +828,12 @@
 def test_resets_case_segments_start_with_a_picture():
     segments = replay("resets")
     assert len(segments) >= 48
-    for output, words, sets in segments:
+    plane = None
+    for number, (output, words, sets) in enumerate(segments):
+        # every fourth segment from 3 on first reads the plane decoded before its core reset
+        if number % 4 == 3:
+            assert op.opcode(words[0]) == op.FLAG and words[0] & 3 == plane
+            assert output.results[0] == (0x80000000, 0xFFFFFFFF)
+            words = words[1:]
         assert op.opcode(words[0]) == op.PICTURE and sets
+        plane = [word for word in words if op.opcode(word) == op.BITPLANE][-1] & 3
