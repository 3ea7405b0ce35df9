#!/usr/bin/env python3
"""M7 use in the top's spine: DEF, west and east edge and die height in um."""
import sys,re,collections
deff, west, east, height = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), float(sys.argv[4])
units=1000; innets=False; net=None
cross=collections.defaultdict(set); length=collections.Counter(); nets=set()
ymid = height/2
tok=re.compile(r'\(\s*([-\d*]+)\s+([-\d*]+)[^)]*\)')
for line in open(deff):
    if line.startswith('UNITS DISTANCE'): units=int(line.split()[3])
    if line.startswith('NETS '): innets=True; continue
    if line.startswith('END NETS'): break
    if not innets: continue
    s=line.strip()
    if s.startswith('- '): net=s.split()[1]
    m=re.search(r'(?:ROUTED|NEW)\s+(\S+)(?:\s+\S+)?\s+(\(.*)',s)
    if not m or m.group(1)!='M7': continue
    pts=tok.findall(m.group(2))
    prev=None
    for x,y in pts:
        if prev is None: cx,cy=int(x),int(y)
        else:
            cx = prev[0] if x=='*' else int(x); cy = prev[1] if y=='*' else int(y)
        if prev is not None:
            x0,y0=prev; 
            if x0==cx and west*units<=cx<=east*units:
                lo,hi=sorted((y0,cy)); length[net]+= (hi-lo)/units
                for q in range(0,10):
                    yq=(q+0.5)*height/10*units
                    if lo<=yq<=hi: cross[q].add(cx)
        prev=(cx,cy)
print('spine %.1f-%.1f um; M7 wire %.0f um on %d nets' % (west,east,sum(length.values()),len(length)))
for q in range(10): print('tenth %d (y %.0f um): %d M7 tracks used' % (q,(q+0.5)*height/10,len(cross[q])))
