35c37ca6e612d7bd27ca8761ea7dcf5955ed5aa62e34a81f313cdf30de504940  build/attn_top/6_final.def
f3b8638c7c2fc65f718a0531293867ca5e6bc7f8bba7140c3ad0d2f4b8ba0fbf  build/attn_top/6_final.v
92040f7a67ec04f4ed74b9ae11d3bec5e747d962e3dbafd5048b822e6994d59a  build/attn_tile/6_final.def
