# cells of the start whose output drives no load, each with its reason
cell antload17 added by the frozen layout's repair as an extra load on its input net, output open
cell antload18 added by the frozen layout's repair as an extra load on its input net, output open
cell antload20 added by the frozen layout's repair as an extra load on its input net, output open
cell antload25 added by the frozen layout's repair as an extra load on its input net, output open
cell antload29 added by the frozen layout's repair as an extra load on its input net, output open
cell antload31 added by the frozen layout's repair as an extra load on its input net, output open
cell antload32 added by the frozen layout's repair as an extra load on its input net, output open
cell antload36 added by the frozen layout's repair as an extra load on its input net, output open
cell antload39 added by the frozen layout's repair as an extra load on its input net, output open
cell antload42 added by the frozen layout's repair as an extra load on its input net, output open
cell antload46 added by the frozen layout's repair as an extra load on its input net, output open
cell antload48 added by the frozen layout's repair as an extra load on its input net, output open
cell antload49 added by the frozen layout's repair as an extra load on its input net, output open
cell antload50 added by the frozen layout's repair as an extra load on its input net, output open
cell antload51 added by the frozen layout's repair as an extra load on its input net, output open
