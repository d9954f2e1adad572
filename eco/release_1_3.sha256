0dc9497a9d478de14560cb4ad3a8fd537531a5373e5d5867395a3eced9993603  final.def
5d9872f045d7b23eaf12f3fc91c6ceac7fb16bc1405143e20c8887d3e07b125b  final.gds
