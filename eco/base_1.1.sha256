23ed3a0386b3b87e694dd417946dc0db26410f4763cc132ed1c45be6a4b94176  synth/synth.v
2a5b0e8d1ce431bed14949643f696445c3b6d39db3605bcb32958d9231c1ee9a  final/belay_harq.def
e229e8e12f97f1a2475d2cd26354a99b827e8416e4f946f12d5090ec36c2906f  final/belay_harq.v
ec5854063cb60b6b8f6599b04075207b6083036838ffb641e366eebf28624c68  final/belay_harq.spef
