--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -27,14 +27,16 @@
 =================  ===================================================================
 
 Output n appears at the beamformer port 18 cycles after sample n is at the ADC
-port. Through the direct term that is the ADC sample n - 4 for
-``IMAGE_TAPS = 2``.
+port. Through the direct term that is the ADC sample n - 2 for
+``IMAGE_TAPS = 2``. Every output lies within -8191 to +8191, so a sum that
+rounds to -8192 or below leaves as -8191.
 
 =================  ====================================================================
 case               what it exercises
 =================  ====================================================================
 ``chan_identity``  ``a`` = 1.0, ``mu`` = 0, zero taps, DC removal off, 300 samples:
-                   every output is the input four samples earlier, times four
+                   every output is the input two samples earlier, times four,
+                   but an input of -2048 gives -8191
 ``chan_mix``       DC removal on with ``dc_shift`` = 4, ``a`` = 1.02 + 0.03j,
                    ``mu`` = 0.3, all six taps and the spare field of word 0 set,
                    1500 samples of tones, noise, a DC offset, steps, clipped tones
--- a/tests/cases/chan_identity.out.hex
+++ b/tests/cases/chan_identity.out.hex
@@ -100,16 +100,16 @@
 12310110
 12463E34
 12BA0910
-17FF2000
-17FF2000
-17FF2000
-17FF2000
-17FF2000
-18001FFC
-18001FFC
-18001FFC
-18001FFC
-18001FFC
+17FF2001
+17FF2001
+17FF2001
+17FF2001
+17FF2001
+18005FFC
+18005FFC
+18005FFC
+18005FFC
+18005FFC
 1C0C0A8C
 1BE20260
 1D5F3F40
--- a/tests/cases/chan_mix.out.hex
+++ b/tests/cases/chan_mix.out.hex
@@ -417,7 +417,7 @@
 1DD0859A
 1DF20701
 1E1BF9CB
-1E622000
+1E622001
 1EA06019
 1EB9E130
 1ECF6340
@@ -447,11 +447,11 @@
 12BA8EE9
 128F0DFA
 180D8B31
-18000B3D
-18000A7C
-18000BC5
+18004B3D
+18004A7C
+18004BC5
 18653CE2
-190BA000
+190BA001
 19A0E327
 1A04E4E2
 1A64A694
@@ -485,7 +485,7 @@
 143ECC54
 13F90D7E
 13C3BE7B
-13B4A000
+13B4A001
 139F6496
 13632633
 132CE7D0
@@ -493,9 +493,9 @@
 12CA6ABE
 129DEC12
 1853AB73
-18002D76
-18002E92
-18002FA2
+18006D76
+18006E92
+18006FA2
 1867B0AF
 18E131A4
 1953328A
@@ -519,7 +519,7 @@
 17FFCCD1
 17FFCE00
 17FFFEFD
-17DBE000
+17DBE001
 17842501
 17096697
 1698E82E
@@ -538,10 +538,10 @@
 12D18210
 12771FFF
 12299BE3
-18001861
-18001795
-1800160F
-180014A7
+18005861
+18005795
+1800560F
+180054A7
 18155364
 1894122E
 190AD10B
@@ -553,7 +553,7 @@
 1B468B92
 1B908CC8
 1BE17DD1
-1C50A000
+1C50A001
 1CB1E400
 1CE425A7
 1D15E74C
@@ -585,9 +585,9 @@
 1275CDE5
 124E8D07
 180C4A59
-18000C5C
-18003D5E
-18002000
+18004C5C
+18007D5E
+18006001
 1886239D
 18FB254A
 196BA6F5
@@ -705,9 +705,9 @@
 13D71F72
 1DCF1C8D
 188294FD
-18003E4C
-18002878
-19A52000
+18007E4C
+18006878
+19A52001
 1F2FA085
 151D6266
 17FFEF90
@@ -716,9 +716,9 @@
 14535FFF
 1E5A1E45
 18E1D748
-1800027B
-18002B26
-1908A000
+1800427B
+18006B26
+1908A001
 1E6DA06E
 146BA1FE
 17FFEE1C
@@ -727,9 +727,9 @@
 14DE5FFF
 1EF81F43
 195998DF
-180005D7
-18002E29
-187FE000
+180045D7
+18006E29
+187FE001
 1DBBA051
 13C3617A
 17FFEC3A
@@ -738,8 +738,8 @@
 15711FFF
 1FA2DF59
 19E2DA26
-180008D2
-180030EE
+180048D2
+180070EE
 183F20D1
 1D122023
 131B60F0
@@ -749,10 +749,10 @@
 1601DFFF
 1050DF6C
 1A761B4E
-18000BA1
-180033AB
+18004BA1
+180073AB
 182D624D
-1C6E2000
+1C6E2001
 127160DF
 17BCE812
 17FFFEDC
@@ -760,10 +760,10 @@
 168C9FFF
 10FD1F7F
 1B0D9C64
-18000E54
-18003668
+18004E54
+18007668
 181BE3D3
-1BCEA000
+1BCEA001
 11C560CD
 173D273C
 17FFFC2F
@@ -771,10 +771,10 @@
 17109FFF
 11A89F93
 1BA9DD59
-180010DD
-18003918
+180050DD
+18007918
 1808655B
-1B32A000
+1B32A001
 111720BB
 16B5665B
 17FFF983
@@ -782,10 +782,10 @@
 178CDFFF
 12501FB6
 1C475E3B
-18001346
-18003BC9
-180026ED
-1A97A000
+18005346
+18007BC9
+180066ED
+1A97A001
 106520A8
 1624E576
 17FFF6DE
@@ -793,10 +793,10 @@
 17C69EFD
 12F41FE0
 1CEA5F03
-18001599
-18003E72
-1800288B
-1A02A000
+18005599
+18007E72
+1800688B
+1A02A001
 1FB36094
 158DE4AD
 17FFF425
@@ -851,54 +851,54 @@
 10007259
 1079C52A
 18D84F8A
-17A26000
+17A26001
 17FFF62E
 18921FF3
 181C4BEA
-17A36000
+17A36001
 17FFF5C1
 186A5FF0
-18000BE8
-17A16000
+18004BE8
+17A16001
 17FFF565
 1863DFF3
-18000BE7
-179FE000
+18004BE7
+179FE001
 17FFF51E
 18645FF7
-18000BE7
-179EE000
+18004BE7
+179EE001
 17FFF4E7
 18649FFA
-18000BE6
-179DE000
+18004BE6
+179DE001
 17FFF4BC
 1864DFFC
-18000BE5
-179D2000
+18004BE5
+179D2001
 17FFF49B
 1864DFFD
-18000BE5
-179CA000
+18004BE5
+179CA001
 17FFF482
 18651FFE
-18000BE4
-179C6000
+18004BE4
+179C6001
 17FFF46E
 18651FFF
-18000BE4
-179BE000
+18004BE4
+179BE001
 17FFF45F
 18651FFF
-18000BE4
-179BA000
+18004BE4
+179BA001
 17FFF454
 18655FFF
-18000BE4
-179BA000
+18004BE4
+179BA001
 17FFF754
 18714DAE
-18002D99
+18006D99
 178BDFBF
 1001BE96
 1066C1E4
@@ -975,17 +975,17 @@
 118C7A7E
 11753916
 1154C63F
-18001F98
-18001F04
-18001F04
-18001F04
-18001F04
-18001F04
-18001F04
-18001F04
-18001F04
-18001ED3
-18001D85
+18005F98
+18005F04
+18005F04
+18005F04
+18005F04
+18005F04
+18005F04
+18005F04
+18005F04
+18005ED3
+18005D85
 181B5B99
 189999E0
 19101842
--- a/tests/cases/chan_skew_neg.out.hex
+++ b/tests/cases/chan_skew_neg.out.hex
@@ -450,56 +450,56 @@
 15BF3624
 14203EA8
 11F20D6F
-18000C58
-17FF2000
+18004C58
+17FF2001
 17FF1FFC
-18001FFC
-18002000
-17FF2000
-17FF1FFC
-18001FFC
-18002000
-17FF2000
-17FF1FFC
-18001FFC
-18002000
-17FF2000
-17FF1FFC
-18001FFC
-18002000
-17FF2000
-17FF1FFC
-18001FFC
-18002000
-17FF2000
-17FF1FFC
-18001FFC
-18002000
-17FF2000
-17FF1FFC
-18001FFC
-18002000
-17FF2000
-17FF1FFC
-18001FFC
-18002000
-17FF2000
-17FF1FFC
-18001FFC
-18002000
-17FF2000
-17FF1FFC
-18001FFC
-18002000
-17FF2000
-17FF1FFC
-18001FFC
-18002000
-17FF2000
-17FF1FFC
-18001FFC
-18002000
-17FF2000
+18005FFC
+18006001
+17FF2001
+17FF1FFC
+18005FFC
+18006001
+17FF2001
+17FF1FFC
+18005FFC
+18006001
+17FF2001
+17FF1FFC
+18005FFC
+18006001
+17FF2001
+17FF1FFC
+18005FFC
+18006001
+17FF2001
+17FF1FFC
+18005FFC
+18006001
+17FF2001
+17FF1FFC
+18005FFC
+18006001
+17FF2001
+17FF1FFC
+18005FFC
+18006001
+17FF2001
+17FF1FFC
+18005FFC
+18006001
+17FF2001
+17FF1FFC
+18005FFC
+18006001
+17FF2001
+17FF1FFC
+18005FFC
+18006001
+17FF2001
+17FF1FFC
+18005FFC
+18006001
+17FF2001
 1C3A1FFC
 1A4104BC
 1AE70158
--- a/tests/cases/chan_skew_pos.out.hex
+++ b/tests/cases/chan_skew_pos.out.hex
@@ -450,55 +450,55 @@
 16590CBA
 14980C31
 11D521E0
-180019A8
+180059A8
 17FF1FFF
 17FF25A2
-18002000
-18001A5C
+18006001
+18005A5C
 17FF1FFF
 17FF25A2
-18002000
-18001A5C
+18006001
+18005A5C
 17FF1FFF
 17FF25A2
-18002000
-18001A5C
+18006001
+18005A5C
 17FF1FFF
 17FF25A2
-18002000
-18001A5C
+18006001
+18005A5C
 17FF1FFF
 17FF25A2
-18002000
-18001A5C
+18006001
+18005A5C
 17FF1FFF
 17FF25A2
-18002000
-18001A5C
+18006001
+18005A5C
 17FF1FFF
 17FF25A2
-18002000
-18001A5C
+18006001
+18005A5C
 17FF1FFF
 17FF25A2
-18002000
-18001A5C
+18006001
+18005A5C
 17FF1FFF
 17FF25A2
-18002000
-18001A5C
+18006001
+18005A5C
 17FF1FFF
 17FF25A2
-18002000
-18001A5C
+18006001
+18005A5C
 17FF1FFF
 17FF25A2
-18002000
-18001A5C
+18006001
+18005A5C
 17FF1FFF
 17FF25A2
-18002000
-18001B1C
+18006001
+18005B1C
 17FF093A
 1CA13F5F
 1B033452
