# cells of revision B whose output drives no load, each with its reason
cell antload17 a load gate that the router's antenna cure put on its input net in the frozen layout in place of diodes, its output open by design
cell antload18 a load gate that the router's antenna cure put on its input net in the frozen layout in place of diodes, its output open by design
cell antload20 a load gate that the router's antenna cure put on its input net in the frozen layout in place of diodes, its output open by design
cell antload25 a load gate that the router's antenna cure put on its input net in the frozen layout in place of diodes, its output open by design
cell antload29 a load gate that the router's antenna cure put on its input net in the frozen layout in place of diodes, its output open by design
cell antload31 a load gate that the router's antenna cure put on its input net in the frozen layout in place of diodes, its output open by design
cell antload32 a load gate that the router's antenna cure put on its input net in the frozen layout in place of diodes, its output open by design
cell antload36 a load gate that the router's antenna cure put on its input net in the frozen layout in place of diodes, its output open by design
cell antload39 a load gate that the router's antenna cure put on its input net in the frozen layout in place of diodes, its output open by design
cell antload42 a load gate that the router's antenna cure put on its input net in the frozen layout in place of diodes, its output open by design
cell antload46 a load gate that the router's antenna cure put on its input net in the frozen layout in place of diodes, its output open by design
cell antload48 a load gate that the router's antenna cure put on its input net in the frozen layout in place of diodes, its output open by design
cell antload49 a load gate that the router's antenna cure put on its input net in the frozen layout in place of diodes, its output open by design
cell antload50 a load gate that the router's antenna cure put on its input net in the frozen layout in place of diodes, its output open by design
cell antload51 a load gate that the router's antenna cure put on its input net in the frozen layout in place of diodes, its output open by design
