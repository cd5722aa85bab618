85bd9548c74b1cc0dc903cc4590b32fbaee860dd9c1816a9999e5cc1a2ced84d  rtl/gcr.sv
63f55b1edaabb91417e5262f46581de03a8d4690c4340153768b5c2cdfc03d02  rtl/gcr_adder_tree.sv
be29f57a07c63ca7b2b2746cb5bab33a4446f97397b750c7e312beee697903be  rtl/gcr_butterfly.sv
9cd7b26da1c330ebbe85b9c36bc893be75236a8e8a67b32af77380ca0a4d0531  rtl/gcr_capture.sv
f516a72b7c814ac2c938423376be37074b87a31afc969f48b4ceb2c351e6a6be  rtl/gcr_clock_gate.sv
e09f9a5c96591cf143eaa361e30acfaace8e7b08060d14fe573ae97a02b077a2  rtl/gcr_filter.sv
eb1d1d6f0ef85da8401836b82c9376263ecbc2ad84aa4ec831386ed3e67e93df  rtl/gcr_gray_sync.sv
01bb621ef8c2e52e61523a22c08c4284398e1c0ddb3de517689bd49558621097  rtl/gcr_handshake.sv
937100d2f91f6cac0972b52593905067626d49e6fbf681e4ffef9293f4afb780  rtl/gcr_host.sv
08e794aee965716671248ae83611a1079a45d76416e0303f9fe64f42be353518  rtl/gcr_lane.sv
d6bb24edfad69b52914ae85dfaa7b16f38603145e3c94fdcb23c5b9bc6569538  rtl/gcr_reset_sync.sv
1fcfbefbe83b64e352571be877c943abe3d7c6b70cfe973c49dc31486f41dcb7  rtl/gcr_solver.sv
24f293bec52b0d9bd4602abe25177f65bbe3dbc6f50e64717f628281a27d2a0b  rtl/gcr_sram_1024x16.sv
256b1f1f32bb44306a1d9e2dba66e766aa59f20537359ac57e7edfbaa16c4f49  rtl/gcr_sram_1024x32.sv
4570bb50c61173572e456d5f0198ddcd93c392814b67950781ef3af2800969bc  rtl/gcr_sram_1024x64.sv
715d581079528afe513753f9979d76bece960d88d7a5cfa4b7f8d1bd67de3a44  rtl/gcr_sram_512x16.sv
16e99e9f8c682676b87e053cb1666b6d1275dbf4b83195bea229bdd091e58b27  rtl/gcr_sram_512x32.sv
0fbd764f08a5dee4d68086ff7de43c3c20a1dcde3689e84b9060d6cf7ce3a355  rtl/gcr_sync.sv
d18f1a4e2a35461ad40fe098030be14f565654aa2c956d7449634d0a85d3f984  rtl/gcr_transform.sv
abe3a5c40a361c2614116ec753735c9204f55b04e9ca0657ee65a194110883b3  rtl/gcr_video_in.sv
