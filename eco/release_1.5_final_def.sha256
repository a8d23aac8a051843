0947bb80f553fc454a1cae982ecb616a75500464286672612017a78b4b6bf64b  6_final.def
