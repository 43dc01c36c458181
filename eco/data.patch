Release 1.3.1 counter script, written by the patched tests/cases/make_cases.py

--- a/tests/cases/counters.hex
+++ b/tests/cases/counters.hex
@@ -65,7 +65,7 @@
 187e1818030000000000100000070000
 10422010000000000000110040000000
 18424818020000000000110100000000
-1046682002000000000012ffffffffff
+10466820020000000000127fffffffff
 1846101000000000000012fffffffffc
 34100000000000000000000000000001
 34104000000000000000000000000001
@@ -101,7 +101,7 @@
 3c178000000000000000000000000001
 3c1ac000000000000000000000000001
 3c1b0000000000000000000000000001
-3c1fc000000000000000000000000004
+3c1fc000000000000000000000000003
 3a100000000000000000000001000012
 3a104000000000000000000002000f00
 3a108000000000000000000000000000
@@ -141,7 +141,7 @@
 18be3818020000000000100000070000
 10821028000000000000110040000000
 18822810010000000000110100000000
-1086301800000000000012ffffffffff
+10863018000000000000127fffffffff
 1886001001000000000012fffffffffc
 34200000000000000000000000000008
 34204000000000000000000000000002
@@ -168,7 +168,7 @@
 3c280000000000000000000000000001
 3c2e8000000000000000000000000001
 3c2ec000000000000000000000000001
-3c2fc000000000000000000000000002
+3c2fc000000000000000000000000001
 3a200000000000000000000001000012
 3a204000000000000000000002000f00
 3a208000000000000000000000000000
@@ -208,17 +208,16 @@
 18fe0018020000000000100000070000
 10c20028020000000000110040000000
 18c23010030000000000110100000000
-10c6501802000000000012ffffffffff
+10c65018020000000000127fffffffff
 18c6202803000000000012fffffffffc
 34300000000000000000000000000011
-3437c000000000000000000000000001
+3436c000000000000000000000000001
 32300000000000000000000001000012
 32304000000000000000000002000f00
 32308000000000000000000000000000
 3230c000000000000000000000004000
 3c300000000000000000000000000010
 3c308000000000000000000000000001
-3c37c000000000000000000000000001
 3a300000000000000000000001000012
 3a304000000000000000000002000f00
 3a308000000000000000000000000000
@@ -424,7 +423,6 @@
 346b4000000000000000000000000001
 346c0000000000000000000000000001
 346d4000000000000000000000000001
-346e4000000000000000000000000001
 3c600000000000000000000000000001
 3c604000000000000000000000000001
 3c60c000000000000000000000000001
@@ -441,7 +439,6 @@
 3c6b4000000000000000000000000001
 3c6c8000000000000000000000000001
 3c6d8000000000000000000000000001
-3c6ec000000000000000000000000001
 2000800000000000000000000000000f
 10a2001800000000000001000000012c
 10a2682400000000000002000000012c
@@ -504,7 +501,7 @@
 3c280000000000000000000000000001
 3c2e8000000000000000000000000001
 3c2ec000000000000000000000000001
-3c2fc000000000000000000000000002
+3c2fc000000000000000000000000001
 223200000000000000000000ff000010
 223240000000000000000000ffffffff
 223280000000000000000000ffffffff
@@ -522,7 +519,7 @@
 3232c000000000000000000000000000
 34300000000000000000000000000011
 34304000000000000000000000000001
-3437c000000000000000000000000001
+3436c000000000000000000000000001
 310c8000000000000000000000000000
 2a3300000000000000000000ff000010
 2a3340000000000000000000ffffffff
@@ -542,6 +539,130 @@
 3c300000000000000000000000000010
 3c304000000000000000000000000001
 3c308000000000000000000000000001
-3c37c000000000000000000000000001
 390cc000000000000000000000000000
+2000800000000000000000000000000f
+11c238180200000000000a0000000000
+3270000000000000000000000100000b
+32704000000000000000000001000000
+32708000000000000000000000000000
+3270c000000000000000000000000000
+34700000000000000000000000000001
+11c610100300000000000b7fffffffff
+3271000000000000000000000100000c
+32714000000000000000000001000000
+327180000000000000000000ffff0000
+3271c0000000000000000000007fffff
+347fc000000000000000000000000001
+11ca98280300000000000c8000000000
+32720000000000000000000000000000
+32724000000000000000000000000000
+32728000000000000000000000000000
+3272c000000000000000000000000000
+347fc000000000000000000000000001
+11ce38180100000000000dffffffffff
+32730000000000000000000000000000
+32734000000000000000000000000000
+32738000000000000000000000000000
+3273c000000000000000000000000000
+347fc000000000000000000000000001
+19c220200000000000000a0000000000
+3a70000000000000000000000100000b
+3a704000000000000000000001000000
+3a708000000000000000000000000000
+3a70c000000000000000000000000000
+3c700000000000000000000000000001
+19c628200100000000000b7fffffffff
+3a71000000000000000000000100000c
+3a714000000000000000000001000000
+3a7180000000000000000000ffff0000
+3a71c0000000000000000000007fffff
+3c7fc000000000000000000000000001
+19ca90280200000000000c8000000000
+3a720000000000000000000000000000
+3a724000000000000000000000000000
+3a728000000000000000000000000000
+3a72c000000000000000000000000000
+3c7fc000000000000000000000000001
+19ce78280300000000000dffffffffff
+3a730000000000000000000000000000
+3a734000000000000000000000000000
+3a738000000000000000000000000000
+3a73c000000000000000000000000000
+3c7fc000000000000000000000000001
+20008000000000000000000000001f0f
+11d230180300000000000a0000000000
+3274000000000000000000000100000b
+32744000000000000000000001000000
+32748000000000000000000000000000
+3274c000000000000000000000000000
+34700000000000000000000000000002
+11d638200200000000000b7fffffffff
+3275000000000000000000000100000c
+32754000000000000000000001000000
+327580000000000000000000ffff0000
+3275c0000000000000000000007fffff
+3476c000000000000000000000000001
+11da30100000000000000c8000000000
+32760000000000000000000000000000
+32764000000000000000000000000000
+32768000000000000000000000000000
+3276c000000000000000000000000000
+34770000000000000000000000000000
+11de48280000000000000dffffffffff
+32770000000000000000000000000000
+32774000000000000000000000000000
+32778000000000000000000000000000
+3277c000000000000000000000000000
+3477c000000000000000000000000000
+19d290280200000000000a0000000000
+3a74000000000000000000000100000b
+3a744000000000000000000001000000
+3a748000000000000000000000000000
+3a74c000000000000000000000000000
+3c700000000000000000000000000002
+19d638200300000000000b7fffffffff
+3a75000000000000000000000100000c
+3a754000000000000000000001000000
+3a7580000000000000000000ffff0000
+3a75c0000000000000000000007fffff
+3c76c000000000000000000000000001
+19da58280300000000000c8000000000
+3a760000000000000000000000000000
+3a764000000000000000000000000000
+3a768000000000000000000000000000
+3a76c000000000000000000000000000
+3c770000000000000000000000000000
+19de40180100000000000dffffffffff
+3a770000000000000000000000000000
+3a774000000000000000000000000000
+3a778000000000000000000000000000
+3a77c000000000000000000000000000
+3c77c000000000000000000000000000
+2000800000000000000000000000000f
+11e22010000000000000640000000028
+11e20810000000000000698000000000
+11e208100000000000005affffffffff
+11e23810000000000000657fffffffff
+11e23810000000000000668000000003
+11e21010000000000000670000000000
+32780000000000000000000001000068
+32784000000000000000000003000100
+32788000000000000000000000270000
+3278c000000000000000000000800000
+34700000000000000000000000000003
+34744000000000000000000000000001
+347fc000000000000000000000000002
+19e21010000000000000640000000028
+19e23810000000000000698000000000
+19e220100000000000005affffffffff
+19e22010000000000000657fffffffff
+19e20010000000000000668000000003
+19e21810000000000000670000000000
+3a780000000000000000000001000068
+3a784000000000000000000003000100
+3a788000000000000000000000270000
+3a78c000000000000000000000800000
+3c700000000000000000000000000003
+3c744000000000000000000000000001
+3c7fc000000000000000000000000002
 00000000000000000000000000000000
