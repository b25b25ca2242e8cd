01205e61c58c539371524a61e39c627c3e704fab2bd07b7384b3dd0c1e72f297  build/wcb/final.def
35cb32843e46083a93faf113d473a5fda818ca3e9a799c2f6f592a80ab3f973b  build/eco/final.def
c0ac06ac56368a4d0145980cdcedcb624d180147226cced33bac47e592fbf1aa  build/eco2/final.def
a6b58b2c8fa58108cbb93fec79fa50be552f9b0fdb14ceedfe3db8f1d5245a98  build/spare/final.def
983b010ab3ccae2e331010b05a92664b1af2a7f27f840b3b64192679e9272090  build/metal/final.def
159a1dc4cc8aca2c7939f67865524afbb784794b9457fb8e5b9baf39d9ba5c68  build/fast/final.def
a66a8f87c8cb5e324f806140e425c53d4f66b678d8a5982a5aff5d100686fbb0  build/fix/final.def
