4036501a2bd8ed55bc972da0564d63dc6befd4d05fb7c68b36161aabb78656d2  final.def
0aa51eaf1dc0ea3ff81ee270c5472759c9ebafa4c41c97a46acbc5e73c2e60c3  final.gds
