de85cd409de354bb07bd451ce835c6b630620fb3ae7ff7898e3d26aeaadde48a  build/attn_top_eco/7_final.def
29f762dce3bfcb7be4e3d9fd8c625aa602de395aa645a787911bbdedc05291d5  build/attn_top_eco/7_final.v
