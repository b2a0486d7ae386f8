# Bump feed points of attn_top, written by flow/attn_top/pdn.tcl
[power]
sources.VDD = [
    ["M9", 2.296, 20.587],
    ["M9", 2.296, 25.920],
    ["M9", 2.296, 31.253],
    ["M9", 88.696, 20.587],
    ["M9", 88.696, 25.920],
    ["M9", 88.696, 31.253],
    ["M9", 175.096, 20.587],
    ["M9", 175.096, 25.920],
    ["M9", 175.096, 31.253],
    ["M9", 261.496, 20.587],
    ["M9", 261.496, 25.920],
    ["M9", 261.496, 31.253],
    ["M9", 347.896, 20.587],
    ["M9", 347.896, 25.920],
    ["M9", 347.896, 31.253],
    ["M9", 434.296, 20.587],
    ["M9", 434.296, 25.920],
    ["M9", 434.296, 31.253],
    ["M9", 520.696, 20.587],
    ["M9", 520.696, 25.920],
    ["M9", 520.696, 31.253],
    ["M9", 45.496, 65.947],
    ["M9", 45.496, 71.280],
    ["M9", 45.496, 76.613],
    ["M9", 131.896, 65.947],
    ["M9", 131.896, 71.280],
    ["M9", 131.896, 76.613],
    ["M9", 218.296, 65.947],
    ["M9", 218.296, 71.280],
    ["M9", 218.296, 76.613],
    ["M9", 304.696, 65.947],
    ["M9", 304.696, 71.280],
    ["M9", 304.696, 76.613],
    ["M9", 391.096, 65.947],
    ["M9", 391.096, 71.280],
    ["M9", 391.096, 76.613],
    ["M9", 477.496, 65.947],
    ["M9", 477.496, 71.280],
    ["M9", 477.496, 76.613],
    ["M9", 563.896, 65.947],
    ["M9", 563.896, 71.280],
    ["M9", 563.896, 76.613],
    ["M9", 2.296, 111.307],
    ["M9", 2.296, 116.640],
    ["M9", 2.296, 121.973],
    ["M9", 88.696, 111.307],
    ["M9", 88.696, 116.640],
    ["M9", 88.696, 121.973],
    ["M9", 175.096, 111.307],
    ["M9", 175.096, 116.640],
    ["M9", 175.096, 121.973],
    ["M9", 261.496, 111.307],
    ["M9", 261.496, 116.640],
    ["M9", 261.496, 121.973],
    ["M9", 347.896, 111.307],
    ["M9", 347.896, 116.640],
    ["M9", 347.896, 121.973],
    ["M9", 434.296, 111.307],
    ["M9", 434.296, 116.640],
    ["M9", 434.296, 121.973],
    ["M9", 520.696, 111.307],
    ["M9", 520.696, 116.640],
    ["M9", 520.696, 121.973],
    ["M9", 45.496, 156.667],
    ["M9", 45.496, 162.000],
    ["M9", 45.496, 167.333],
    ["M9", 131.896, 156.667],
    ["M9", 131.896, 162.000],
    ["M9", 131.896, 167.333],
    ["M9", 218.296, 156.667],
    ["M9", 218.296, 162.000],
    ["M9", 218.296, 167.333],
    ["M9", 304.696, 156.667],
    ["M9", 304.696, 162.000],
    ["M9", 304.696, 167.333],
    ["M9", 391.096, 156.667],
    ["M9", 391.096, 162.000],
    ["M9", 391.096, 167.333],
    ["M9", 477.496, 156.667],
    ["M9", 477.496, 162.000],
    ["M9", 477.496, 167.333],
    ["M9", 563.896, 156.667],
    ["M9", 563.896, 162.000],
    ["M9", 563.896, 167.333],
    ["M9", 2.296, 202.027],
    ["M9", 2.296, 207.360],
    ["M9", 2.296, 212.693],
    ["M9", 88.696, 202.027],
    ["M9", 88.696, 207.360],
    ["M9", 88.696, 212.693],
    ["M9", 175.096, 202.027],
    ["M9", 175.096, 207.360],
    ["M9", 175.096, 212.693],
    ["M9", 261.496, 202.027],
    ["M9", 261.496, 207.360],
    ["M9", 261.496, 212.693],
    ["M9", 347.896, 202.027],
    ["M9", 347.896, 207.360],
    ["M9", 347.896, 212.693],
    ["M9", 434.296, 202.027],
    ["M9", 434.296, 207.360],
    ["M9", 434.296, 212.693],
    ["M9", 520.696, 202.027],
    ["M9", 520.696, 207.360],
    ["M9", 520.696, 212.693],
    ["M9", 45.496, 247.387],
    ["M9", 45.496, 252.720],
    ["M9", 45.496, 258.053],
    ["M9", 131.896, 247.387],
    ["M9", 131.896, 252.720],
    ["M9", 131.896, 258.053],
    ["M9", 218.296, 247.387],
    ["M9", 218.296, 252.720],
    ["M9", 218.296, 258.053],
    ["M9", 304.696, 247.387],
    ["M9", 304.696, 252.720],
    ["M9", 304.696, 258.053],
    ["M9", 391.096, 247.387],
    ["M9", 391.096, 252.720],
    ["M9", 391.096, 258.053],
    ["M9", 477.496, 247.387],
    ["M9", 477.496, 252.720],
    ["M9", 477.496, 258.053],
    ["M9", 563.896, 247.387],
    ["M9", 563.896, 252.720],
    ["M9", 563.896, 258.053],
]
sources.VSS = [
    ["M9", 49.096, 20.587],
    ["M9", 49.096, 25.920],
    ["M9", 49.096, 31.253],
    ["M9", 135.496, 20.587],
    ["M9", 135.496, 25.920],
    ["M9", 135.496, 31.253],
    ["M9", 221.896, 20.587],
    ["M9", 221.896, 25.920],
    ["M9", 221.896, 31.253],
    ["M9", 308.296, 20.587],
    ["M9", 308.296, 25.920],
    ["M9", 308.296, 31.253],
    ["M9", 394.696, 20.587],
    ["M9", 394.696, 25.920],
    ["M9", 394.696, 31.253],
    ["M9", 481.096, 20.587],
    ["M9", 481.096, 25.920],
    ["M9", 481.096, 31.253],
    ["M9", 567.496, 20.587],
    ["M9", 567.496, 25.920],
    ["M9", 567.496, 31.253],
    ["M9", 5.896, 65.947],
    ["M9", 5.896, 71.280],
    ["M9", 5.896, 76.613],
    ["M9", 92.296, 65.947],
    ["M9", 92.296, 71.280],
    ["M9", 92.296, 76.613],
    ["M9", 178.696, 65.947],
    ["M9", 178.696, 71.280],
    ["M9", 178.696, 76.613],
    ["M9", 265.096, 65.947],
    ["M9", 265.096, 71.280],
    ["M9", 265.096, 76.613],
    ["M9", 351.496, 65.947],
    ["M9", 351.496, 71.280],
    ["M9", 351.496, 76.613],
    ["M9", 437.896, 65.947],
    ["M9", 437.896, 71.280],
    ["M9", 437.896, 76.613],
    ["M9", 524.296, 65.947],
    ["M9", 524.296, 71.280],
    ["M9", 524.296, 76.613],
    ["M9", 49.096, 111.307],
    ["M9", 49.096, 116.640],
    ["M9", 49.096, 121.973],
    ["M9", 135.496, 111.307],
    ["M9", 135.496, 116.640],
    ["M9", 135.496, 121.973],
    ["M9", 221.896, 111.307],
    ["M9", 221.896, 116.640],
    ["M9", 221.896, 121.973],
    ["M9", 308.296, 111.307],
    ["M9", 308.296, 116.640],
    ["M9", 308.296, 121.973],
    ["M9", 394.696, 111.307],
    ["M9", 394.696, 116.640],
    ["M9", 394.696, 121.973],
    ["M9", 481.096, 111.307],
    ["M9", 481.096, 116.640],
    ["M9", 481.096, 121.973],
    ["M9", 567.496, 111.307],
    ["M9", 567.496, 116.640],
    ["M9", 567.496, 121.973],
    ["M9", 5.896, 156.667],
    ["M9", 5.896, 162.000],
    ["M9", 5.896, 167.333],
    ["M9", 92.296, 156.667],
    ["M9", 92.296, 162.000],
    ["M9", 92.296, 167.333],
    ["M9", 178.696, 156.667],
    ["M9", 178.696, 162.000],
    ["M9", 178.696, 167.333],
    ["M9", 265.096, 156.667],
    ["M9", 265.096, 162.000],
    ["M9", 265.096, 167.333],
    ["M9", 351.496, 156.667],
    ["M9", 351.496, 162.000],
    ["M9", 351.496, 167.333],
    ["M9", 437.896, 156.667],
    ["M9", 437.896, 162.000],
    ["M9", 437.896, 167.333],
    ["M9", 524.296, 156.667],
    ["M9", 524.296, 162.000],
    ["M9", 524.296, 167.333],
    ["M9", 49.096, 202.027],
    ["M9", 49.096, 207.360],
    ["M9", 49.096, 212.693],
    ["M9", 135.496, 202.027],
    ["M9", 135.496, 207.360],
    ["M9", 135.496, 212.693],
    ["M9", 221.896, 202.027],
    ["M9", 221.896, 207.360],
    ["M9", 221.896, 212.693],
    ["M9", 308.296, 202.027],
    ["M9", 308.296, 207.360],
    ["M9", 308.296, 212.693],
    ["M9", 394.696, 202.027],
    ["M9", 394.696, 207.360],
    ["M9", 394.696, 212.693],
    ["M9", 481.096, 202.027],
    ["M9", 481.096, 207.360],
    ["M9", 481.096, 212.693],
    ["M9", 567.496, 202.027],
    ["M9", 567.496, 207.360],
    ["M9", 567.496, 212.693],
    ["M9", 5.896, 247.387],
    ["M9", 5.896, 252.720],
    ["M9", 5.896, 258.053],
    ["M9", 92.296, 247.387],
    ["M9", 92.296, 252.720],
    ["M9", 92.296, 258.053],
    ["M9", 178.696, 247.387],
    ["M9", 178.696, 252.720],
    ["M9", 178.696, 258.053],
    ["M9", 265.096, 247.387],
    ["M9", 265.096, 252.720],
    ["M9", 265.096, 258.053],
    ["M9", 351.496, 247.387],
    ["M9", 351.496, 252.720],
    ["M9", 351.496, 258.053],
    ["M9", 437.896, 247.387],
    ["M9", 437.896, 252.720],
    ["M9", 437.896, 258.053],
    ["M9", 524.296, 247.387],
    ["M9", 524.296, 252.720],
    ["M9", 524.296, 258.053],
]
